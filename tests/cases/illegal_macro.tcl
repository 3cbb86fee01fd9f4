set macro_row {
    {fakeram_256x128 0 R90}
    {fakeram_256x64 0 MY}
    {fakeregfile_128x64 0 R0}
    {fakeram_256x64 1 R0}
    {fakeram_256x128 1 R0}
}
