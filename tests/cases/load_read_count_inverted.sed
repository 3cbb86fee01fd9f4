s/^  assign load_read = loading_now & !count\[3\];/  assign load_read = loading_now \& count[3];/
