Partition routing: access to the SRAM pins
==========================================

Runs p01 to p03 took the partition from its clock tree to a routed database.
Global routing was clean in each (no overflow, the tightest gcell at 99% of
what the router can fill), so the misses below are all at detailed routing.

Macros off their tracks (p01)
-----------------------------

The router stopped before its first iteration::

   [ERROR DRT-0073] No access point for u_switch.u_bank1.u_ram/rd_out[0] (fakeram_256x128).
   982 pins have none ... 982 pins of blocks lie on no track of their layer

The floorplan put each macro's origin on the row grid (0.27 um). The SRAM
signal pins are M4 shapes 24 nm tall whose centres lie 12 nm above a multiple
of 48 nm in the macro, so they meet the M4 tracks (offset 12 nm, pitch 48 nm)
only when the origin is a multiple of 48 nm. The macros now snap to 48 nm in
both directions, which also keeps the partition's M5 pins on their tracks when
it is placed at the top.

The register file's supply bars (p02)
-------------------------------------

With the macros on track, 312 violations stayed after four rounds, all within
0.1 um of the register file's pin edge (x = 69.4 um)::

   violation type: Lef58EolKeepOut   srcs: net:_04734_ net:VDD
   violation type: Short             srcs: net:_04689_ net:VSS
   296 on M4, 11 on M5, 5 on V5

In ``fakeregfile_128x64.lef`` every other signal pin shares its M4 track with
a VDD or VSS bar that starts 24 nm inside the macro edge, while the M4
end-of-line keep-out reaches 48 nm. No wire can end on such a pin cleanly. The
fakeram LEFs have the same bars, but their pins lie between them. The bars are
the only M4 shapes that reach closer than the macro's own M4 obstruction,
which starts at 0.1 um. Make now writes a copy of the LEF whose bars run from
0.100 to 8.260 um, as the obstruction does, and the layout and both sign-off
configurations use it. The macro has no GDS and is checked as a black box by
its LEF pins, so the change moves nothing that sign-off compares.

Results
-------

=====  ===================  ==========  ========  ===========  ==========
run    change               violations  setup ps  hold ps      loop ps
=====  ===================  ==========  ========  ===========  ==========
p01    none                 982 pins    3.5 (GR)  10.8 (GR)    192.5 (GR)
p02    macros on 48 nm      312         3.5 (GR)  10.8 (GR)    192.5 (GR)
p03    register file copy   0           15.0      11.4         193.1
=====  ===================  ==========  ========  ===========  ==========

Slacks of p03 are from the flow's own extraction at SS (setup, loop) and over
SS and FF (hold). Detailed routing took 9 s on 8 threads.
