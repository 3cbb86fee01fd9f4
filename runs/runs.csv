run,level,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area,note
a01,dpd_chain,detail_place,36.5,0.0,-,-,-,51.5% of core,first placement of the full RTL at NUM_TAPS = 2; 36117 cells (trial_netlist)
a02,huila_dpd,detail_place,61.2,0.0,-,-,-,85.0% of core,first top placement with eight partitions from the placed abstract (trial_netlist)
p01,dpd_chain,detail_route,3.5,0.0,10.8,0,982 pins,52.4% of core,router found no access to 982 macro pins off their M4 tracks (dpd_chain_pin_access)
p02,dpd_chain,detail_route,3.5,0.0,10.8,0,312,52.4% of core,312 violations left at the register file's pins (dpd_chain_pin_access)
p03,dpd_chain,final,15.0,0.0,11.4,0,0,52.4% of core,register file LEF copy and macros on the 48 nm pitch; entry loop 193.1 ps
p04,dpd_chain,signoff,25.2,0.0,3.3,0,0,5644.7 um2 cells,sign-off s01: clock slew 89.5 ps at TT and five unbuffered inputs (dpd_chain_signoff_s01)
p05,dpd_chain,final,15.6,0.0,18.3,0,0,52.3% of core,SRAM clock buffers and input buffers; hold repaired to 20 ps; entry loop 216.9 ps
p06,dpd_chain,signoff,21.7,0.0,17.9,0,0,5617.7 um2 cells,sign-off s02: every layout and timing check passes; clock slew 27.6 ps; port skew 9.6 ps
t01,huila_dpd,cts,-66.2,-6231.2,10.2,-,-,85.0% of core,scan_en into the hclk registers under the bridge bound (huila_dpd_scan_enable)
t02,huila_dpd,final,13.0,0.0,5.6,0,0,85.3% of core,scan_en budget 4% of the period; grid without PDN-0110
t03,huila_dpd,signoff,32.8,0.0,8.3,0,0,3863.7 um2 cells,sign-off s01: layout and timing checks pass; drop 1.76% without the partitions' power (huila_dpd_ir_drop)
t04,huila_dpd,final,34.3,0.0,1.5,0,0,85.3% of core,M8 and M9 every 10 um; drop 3.05% with 45 mW a partition
t05,huila_dpd,final,1.5,0.0,0.8,0,0,85.3% of core,M8 and M9 every 6 um; drop 2.30% with 45 mW a partition
t06,huila_dpd,signoff,37.3,0.0,1.3,0,0,3971.7 um2 cells,sign-off s02 on t05: layout and timing checks and crossings pass; drop 0.44% without the partitions' power
p07,dpd_chain,signoff,21.7,0.0,17.9,0,0,5617.7 um2 cells,sign-off s03 on the committed benches: 24 checks pass; static drop 1.0037% against 1% (dpd_chain_signoff_s03)
p08,dpd_chain,final,6.0,0.0,18.2,5,0,52.2% of core,RTL with the freshness fix and named sums; M5 straps every 2.7 um; routed hold ECO stage; sum inverters kept; entry loop 194.1 ps
p09,dpd_chain,signoff,11.6,0.0,17.8,5,0,5609.9 um2 cells,sign-off s04 on p08: SIGNOFF PASS; static drop 0.54%; both benches pass on the fixed RTL (dpd_chain_signoff_s04)
t07,huila_dpd,final,24.3,0.0,19.4,1,0,85.3% of core,partition p08 inside; hold margin 20 ps and routed hold ECO (final hold from -8.2 to +19.4 ps); M7 pair across each partition's middle
p10,dpd_chain,signoff,11.6,0.0,17.8,5,0,5609.9 um2 cells,s04 repeated on p08 with sign-off version 1.6d: SIGNOFF PASS with the same figures
e01,dpd_chain,eco,-120.7,-14971.8,18.2,-,0,144 cells added,saturating ECO on p08: AND3/OR3 overflow detect and OA21 per bit after the sum's sign; lower bits now wait for the sign behind gates sized for an early bit; entry loop -86.2 ps (dpd_chain_eco)
e02,dpd_chain,eco,10.6,0.0,15.5,-,0,5632.9 um2 cells,one AO222 a bit behind a buffered sign; 152 cells added and none moved; 444 gates on paths under 10 ps swapped to SLVT in place; equivalence and frozen checks pass (dpd_chain_eco)
t08,huila_dpd,signoff,33.0,0.0,18.9,1,0,3939.8 um2 cells,sign-off s03 on t07 with partition p08 (s04) inside: SIGNOFF PASS; static drop 1.40% VDD and 1.53% VSS; power 448.6 mW (huila_dpd_signoff_s03)
e03,dpd_chain,signoff,15.2,0.0,15.3,-,0,5632.9 um2 cells,sign-off of the ECO revision on e02 (dpd_chain_eco): SIGNOFF PASS; frozen clock tree and placement unchanged; static drop 0.54%; power 54.3 mW (dpd_chain_eco)
e04,huila_dpd,signoff,33.0,0.0,18.9,-,0,3939.8 um2 cells,ECO top sign-off with the ECO partition inside: frozen fails because its start is the final DEF itself (the top's DEF is copied); every other check passes (dpd_chain_eco)
e05,huila_dpd,signoff,33.0,0.0,18.9,-,0,3939.8 um2 cells,ECO top sign-off without a frozen table: SIGNOFF PASS; drop 1.40% VDD and 1.53% VSS at 449.8 mW; levels reads e03 (dpd_chain_eco)
r01,all,signoff,11.6,0.0,15.3,-,0,-,make signoff from a clean checkout of 3cd45c9: both levels and the ECO rebuilt with DEFs equal to p08/t07/e02; SIGNOFF PASS for dpd_chain huila_dpd dpd_chain_eco huila_dpd_eco; own checks pass (worst setup and hold over the partition configurations)
s05,dpd_chain,signoff,11.6,0.0,17.8,-,0,5609.9 um2 cells,release bars (--release) on the p08 layout with the locked outline goal: SIGNOFF PASS with 29 checks; die 20096 um2 against 20100; record within 2% of runs/signoff.csv
e06,huila_dpd,eco,24.3,0.0,19.4,-,-,-,the top's own ECO stage (eco/top.tcl): base top read with the ECO partition's views and timed again; its DEF equals the base top's byte for byte; sign-off's frozen check stops on that start ('frozen.start is the final layout itself'); check-frozen_layout passes (766 pins; 820305 components; 350 clock nets)
w01,all,timing,11.6,0.0,15.3,-,-,-,worst paths of p10 (dpd_chain) e03 (ECO) and t08 (huila_dpd) by make worst-paths: three worst setup at SS and hold at FF in func and shift; every worst slack within 3.1 ps of sign-off (worst_paths); figures are sign-off's
a03,all,synthesis,-,-,-,-,-,-,audit of the synthesized netlists of p10 and t08 (make register-audit): no constant register; 126 equal registers and 31 gates; 0.36% of the design's cells (synthesis_by_module; constant_registers)
s06,huila_dpd,signoff,33.0,0.0,18.9,-,0,3939.8 um2 cells,release bars (--release) on the t07 layout with p10 inside and the locked outline goal: SIGNOFF PASS with 30 checks in 43 min; die 195377 um2 against 195400; drop 1.40% VDD and 1.53% VSS; 448.6 mW
e07,dpd_chain,signoff,15.2,0.0,15.3,-,0,5632.9 um2 cells,release bars (--release) on the e02 layout: SIGNOFF PASS with 30 checks; frozen 5 of 5 and goals 6 of 6 pass (dpd_chain_eco)
r02,all,signoff,11.6,0.0,15.3,-,0,-,release run: make signoff SIGNOFF_FLAGS=--release and make handoff from a clean checkout of b3d4fec in 134 min; DEFs equal to p08 t07 e02 e06; --release SIGNOFF PASS for dpd_chain huila_dpd dpd_chain_eco; huila_dpd_eco FAIL on frozen only (tool row); own checks pass; views written (release_r02)
g01,dpd_chain,final,19.0,0.0,17.4,-,0,-,speed grade 1.125 GHz: synthesis at 888.889 ps (36548 cells) and no reserve on the entry loop; loop slack 99.7 ps; pins placed anew by the netlist so not drop-in (grade_1125)
g01,huila_dpd,final,2.2,0.0,14.9,-,0,-,speed grade top on the g01 partition; worst path u_registers.fb_route to u_spine0.fb_i through six hold buffers that keep 101 ps of hold slack at FF (grade_1125)
s07,dpd_chain,signoff,23.8,0.0,17.5,-,0,-,sign-off of g01 (dpd_chain_1125): timing passes; power and ir fail because the bench ran at 0.942 ns; record had no row yet (grade_1125)
s08,huila_dpd,signoff,21.0,0.0,15.2,-,-,-,sign-off's slack check alone (--only slack) on the g01 top (huila_dpd_1125)
g02,dpd_chain,final,14.4,0.0,16.2,-,0,52.7% of core,pins from release 1.0's list; 23 launch flops swapped to SLVT after the tree; bench runs at +period_ns=0.888889; loop slack 87.4 ps; insertion 223.1 ps at SS (grade_1125)
g02,huila_dpd,final,5.3,0.0,16.1,-,0,-,top on g02; 323 pins 1 nm longer than release 1.0's because the pin placer centres each pin (grade_1125)
g03,dpd_chain,final,14.4,0.0,16.2,-,0,52.7% of core,pin boxes in database units; the layout equals g02's
g03,huila_dpd,final,-14.8,-,18.8,-,0,-,drop-in passes; worst path u_registers.stream_gain to the router's gain sums launched 58 ps late through RVT full adders; -8.6 ps at global route (grade_1125)
s09,dpd_chain,signoff,20.1,0.0,16.1,-,0,5697.5 um2 cells,sign-off of g03 (dpd_chain_1125) with --record: SIGNOFF PASS with 28 checks; 56.1 mW; drop 0.56%
g04,huila_dpd,final,42.7,0.0,19.0,-,0,85.3% of core,setup margin 55 ps at placement and 30 ps after the tree; +41.1 ps after the tree and +30.5 ps at global route; partition equal to g03 (grade_1125)
s10,huila_dpd,signoff,48.3,0.0,17.8,-,0,3976.5 um2 cells,sign-off of g04 (huila_dpd_1125) with --record: every check passes but levels, because the partition's GDS was streamed again after s09 and no run had judged that file; insertion 430.1 ps; port skew 24.0 ps
s11,dpd_chain,signoff,20.1,0.0,16.1,-,0,5697.5 um2 cells,s09 repeated on the same layout after its GDS was streamed again (dpd_chain_1125): SIGNOFF PASS with 29 checks; record within 2%
s12,huila_dpd,signoff,-,-,-,-,-,-,levels power and ir (--only) of huila_dpd_1125 on g04 with s11 inside and --record: all pass; 466.1 mW; drop 1.45% VDD and 1.59% VSS
w02,all,timing,20.1,0.0,16.1,-,-,-,worst paths of the grade's g04 layouts (dpd_chain_1125 s11 and huila_dpd_1125 s10) by make GRADE=1125 BUILD=build/1125 worst-paths: every worst slack within 4.2 ps of sign-off (worst_paths_1125)
f01,huila_dpd,signoff,-,-,-,-,-,-,sign-off's frozen check of huila_dpd_eco (--only frozen) tried again with version 1.6d on the rebuilt ECO top: it still stops with 'frozen.start is the final layout itself'; the tool row stays
r03,all,signoff,20.1,0.0,16.1,-,0,-,release run of 1.1 (0fee88a) from a clean checkout: grade DEFs equal to g04 and release 1.0's four equal to a clean build of b3d4fec; make signoff-1125 --release SIGNOFF PASS for dpd_chain_1125 and huila_dpd_1125 with every own check (99 min); make signoff --release as r02 (133 min); views written (release_r03)
x01,all,final,-10.3,-29.3,17.3,-,0,-,first spared build: the partition's trial stopped because repair merged sum net g_tap[0].u_table.sum_lo[10] into a buffer output; the top with 70 modules (1190 spares) missed on the router streams' sums (spare_metal)
n01,dpd_chain,final,21.2,0.0,18.7,-,0,52.8% of core,spared partition: 848 spares (32 modules and 8 sum groups) fixed after the stitch; sum nets dont-touch; loop bound from read-ahead and correction registers; loop slack 218.0 ps (spare_metal)
n02,huila_dpd,final,22.8,0.0,12.5,-,0,85.4% of core,spared top: 561 spares in 33 modules 66 um apart; setup margin 30 ps at placement and 20 ps after the tree; n01 inside (spare_metal)
v01,dpd_chain,trial,20.8,0.0,18.7,-,0,-,trial of n01 (make trial-spare): saturation on 152 spares routed on 332 nets; saturated paths +57.0 ps; no cell under 10 ps and no swap (spare_metal)
x02,dpd_chain,trial,-49.8,-,18.8,-,0,-,n01 with release 1.0's loop bound from the read-ahead registers only (4 threads): loop slack 183.8 ps yet the trial's saturated paths -49.8 ps; 426 swaps in the trial copy give +10.1 ps (spare_metal)
x03,dpd_chain,trial,10.1,0.0,18.8,-,0,-,x02 with its 426 swaps applied in the base's final stage: second trial +20.7 ps on the saturated paths and no further swap (spare_metal)
m01,dpd_chain,final,20.8,0.0,18.7,-,0,52.8% of core,metal revision of n01 (make eco-metal): 152 spares used; 332 nets rerouted; no hold buffer; no cell added moved removed resized or swapped; saturated paths +57.0 ps (spare_metal)
m02,huila_dpd,final,22.8,0.0,12.5,-,0,85.4% of core,metal stage of the top: n02's DEF with m01's views; DEF equal to n02's (spare_metal)
s13,dpd_chain,signoff,24.9,0.0,18.2,-,0,5713.8 um2 cells,sign-off of n01 (dpd_chain_spare) with --record: SIGNOFF PASS with 28 checks; 53.9 mW; drop 0.54% VDD 0.51% VSS; port skew 7.9 ps
s14,huila_dpd,signoff,33.8,0.0,6.4,-,0,4076.3 um2 cells,sign-off of n02 (huila_dpd_spare) with --record and s13 inside: SIGNOFF PASS with 29 checks; 447.9 mW; drop 1.39% VDD 1.52% VSS; port skew 33.8 ps
s15,dpd_chain,signoff,24.5,0.0,17.9,-,0,5713.8 um2 cells,sign-off of m01 (dpd_chain_metal) with --record: SIGNOFF PASS with 29 checks; frozen keeps ports clock tree base layers pins and outline with no cell added removed moved or resized and 374 nets rerouted; equiv proves the patched RTL; 54.0 mW
s16,huila_dpd,signoff,33.8,0.0,6.4,-,0,4076.3 um2 cells,sign-off of m02 (huila_dpd_metal) with --record and s15 inside: SIGNOFF OPEN with 29 checks passed and frozen open (tool row: its start equals the final layout); 448.7 mW; drop 1.40% VDD 1.53% VSS
w03,all,timing,24.5,0.0,6.4,-,-,-,worst paths of release 1.2's four layouts (n01 n02 m01 m02 with sign-off s13 to s16) by make worst-paths-spare: every worst slack within 10 ps of sign-off (worst_paths_spare)
x04,dpd_chain,final,20.8,0.0,18.7,-,0,-,the metal stage's finish on a scratch copy of m01's routed change with one endpoint listed as a hold miss: one spare BUFx2 connected; 3 nets rerouted without violation; no cell moved (spare_metal)
f02,huila_dpd,signoff,-,-,-,-,-,-,sign-off's frozen check of huila_dpd_eco (--only frozen) tried again with version 1.6d: it still stops with 'frozen.start is the final layout itself'; the tool row stays
r04,all,signoff,24.5,0.0,6.4,-,0,-,release run of 1.2 (61fd257) from a clean checkout: release 1.0's four DEFs and 1.1's two equal byte for byte to their releases' and 1.2's four equal to n01 n02 m01 m02; make signoff-spare --release: dpd_chain_spare huila_dpd_spare dpd_chain_metal PASS and huila_dpd_metal FAIL only on the frozen tool row; every own check passes on both revisions (171 min) (release_r04)
b01,dpd_chain,final,7.4,0.0,16.8,-,0,-,release 1.3 trial with the four SRAM gates alone (BUFx4f at the pin; gate on the leaf buffer's input): 42.99 mW; macros clocked 46 ps after the flops' mean at SS; sign-off --only slack clocks electrical power: electrical fails on a kept sum net driven by a FAx1 with 24 loads (power_recovery)
b02,dpd_chain,final,7.4,0.0,18.5,-,0,-,SRAM gates two levels up (macros within 21 ps of the mean) and kept sum nets with over 16 loads buffered; BUFx4f gives 62 ps at the macro pins at SS (power_recovery)
b03,dpd_chain,final,39.5,0.0,5.3,-,0,-,whole clock-gating patch (56 gates) with a BUFx12 at each SRAM pin: 42.06 mW; hold +5.3 ps at FF on the history register file's address (sign-off --only) (power_recovery)
b04,dpd_chain,final,38.1,0.0,19.0,-,0,5964.8 um2 cells,routed ECO hold margin 12 ps; sign-off s17 PASS at 42.10 mW but 37.0% SLVT in the partition (check-slvt_share); top b05 with its input port buffers kept (haddr[2] lost its buffer in b04) (power_recovery)
b07,dpd_chain,final,-,-,-,-,0,-,repair_timing -recover_power after the tree (b06 margin 25 ps and b07 10 ps): every move taken back and no cell changed (power_recovery)
b08,dpd_chain,final,23.3,0.0,19.2,-,0,-,routed SLVT cells swapped to LVT with 35 ps kept: 6.9% SLVT but the entry update loop at 80.0 ps against its 200 ps bound (power_recovery)
b09,dpd_chain,final,23.3,0.0,19.2,-,0,-,the swap keeps the loop bound but judged only the first output of two-output cells: loop 184.5 ps (power_recovery)
b10,dpd_chain,final,33.8,0.0,19.0,-,0,-,every output judged: 13134 swaps and 7.3% SLVT with the loop at 217.3 ps; 41.39 mW; 54.1% of the core with 1250 hold buffers before routing (sign-off --only) (power_recovery)
b11,dpd_chain,final,19.5,0.0,7.4,-,0,-,hold margin 12 ps before routing: 808 hold buffers and 53.6% of the core; the routed ECO's hold repair left the history register file's address at +7.4 ps (RSZ-0064) (power_recovery)
b12,dpd_chain,final,25.0,0.0,14.1,-,0,5880.4 um2 cells,release 1.3's clock-gated partition: ends left under the ECO margin take a buffer at the pin; sign-off s19 PASS at 40.96 mW; gate spread +15.8/-7.9 ps; 53.6% of the core; 7.5% SLVT (power_recovery)
b12t,huila_dpd,final,36.9,0.0,16.0,-,0,4128.8 um2 cells,release 1.3's top with b12's views: sign-off s20 PASS at 344.2 mW; drop 1.06% VDD 1.16% VSS; port skew 28.5 ps (power_recovery)
v05,dpd_chain,final,50.5,0.0,60.1,-,-,-,trial of the metal change on b12 (make trial-lp): saturated paths +50.5 ps and no swap; v02 to v04 on b03 b04 b10 gave +39.7 ps and no swap (power_recovery)
m04,dpd_chain,final,19.4,0.0,14.6,-,0,-,metal-only saturating revision of b12 (make eco-lp-metal): 152 spares at 3.0 um from their drivers and 332 nets rerouted; top metal stage DEF equal to b12t's (power_recovery)
c01,all,final,-,-,-,-,-,-,releases 1.0 1.1 and 1.2 rebuilt in the working copy with release 1.3's flow scripts: all ten DEFs equal byte for byte to r04's (power_recovery)
s17,dpd_chain,signoff,38.1,0.0,19.0,-,0,5964.8 um2 cells,sign-off of b04 (dpd_chain_lp) with --record: SIGNOFF PASS with 28 checks at 42.10 mW; superseded by s19 (power_recovery)
s19,dpd_chain,signoff,25.0,0.0,14.1,-,0,5880.4 um2 cells,sign-off of b12 (dpd_chain_lp) with --record: SIGNOFF PASS with 28 checks; 40.96 mW; drop 0.54% VDD 0.51% VSS; mutants 100% and 90% (power_recovery)
s20,huila_dpd,signoff,36.9,0.0,16.0,-,0,4128.8 um2 cells,sign-off of b12t (huila_dpd_lp) with --record and s19 inside: SIGNOFF PASS with 29 checks; 344.2 mW; drop 1.06% VDD 1.16% VSS (power_recovery)
s21,dpd_chain,signoff,-,-,-,-,0,-,sign-off of m04 (dpd_chain_lp_metal): SIGNOFF FAIL only on equiv with 70 registers of u_apply's multipliers undecided at the time-out; 28 checks passed, frozen included (power_recovery)
s22,dpd_chain,signoff,25.0,0.0,14.1,-,0,-,sign-off of m04 (dpd_chain_lp_metal) with --record and patience = 3: SIGNOFF FAIL only on equiv with the same 70 registers undecided after 1930 s; frozen passes with no cell added removed moved or resized and 364 nets rerouted; 41.03 mW; pending row dpd_chain_lp_metal:equiv (power_recovery)
f03,huila_dpd,signoff,-,-,-,-,-,-,sign-off's frozen check of huila_dpd_eco and huila_dpd_metal (--only frozen) tried again with version 1.6d: both still stop with 'frozen.start is the final layout itself'; the tool rows stay (power_recovery)
s23,huila_dpd,signoff,36.9,0.0,16.0,-,0,4128.8 um2 cells,sign-off of the metal top (huila_dpd_lp_metal) with --record and s22 inside: SIGNOFF FAIL with 28 checks passed; levels fails on s22's verdict and frozen stops on its start (tool row); 344.8 mW; drop 1.06% VDD 1.16% VSS (power_recovery)
w04,all,timing,25.0,0.0,14.1,-,-,-,worst paths of release 1.3's four layouts (b12 b12t m04 with sign-off s19 to s23) by make worst-paths-lp: every worst slack within 10 ps of sign-off (worst_paths_lp)
k01,dpd_chain,final,20.8,0.0,19.0,-,0,-,spared partition from the mended RTL of 4156dba (make route-spare); loop slack 219.7 ps (set_store_switch)
k01,huila_dpd,final,26.4,0.0,18.9,-,0,-,spared top on k01 (set_store_switch)
k02,dpd_chain,final,20.8,0.0,19.0,-,0,-,trial on k01 with no swap and metal revision (make trial-spare eco-metal): 152 spares used; 332 nets rerouted; saturated paths +59.3 ps setup and +66.4 ps hold; no hold buffer (set_store_switch)
k03,dpd_chain,final,3.7,0.0,18.4,-,0,-,speed grade from the mended RTL (make route-1125); loop slack 62.6 ps (set_store_switch)
k03,huila_dpd,final,-15.6,-21.7,15.4,-,0,-,grade top on k03: dout paths from u_spine3 through hold buffers; sign-off's slack and clocks checks in a scratch run gave +19.4 ps and +10.1 ps with port skew in its limit (set_store_switch)
k04,dpd_chain,final,18.2,0.0,19.4,-,0,-,release 1.0's base from the mended RTL with its own settings: pins placed anew by the netlist; check-drop_in of the spared base against it found 126 partition and 683 top differences (set_store_switch)
k04,huila_dpd,final,23.2,0.0,18.4,-,0,-,top on k04 (set_store_switch)
k05,dpd_chain,final,16.9,0.0,18.9,-,0,-,all-layer ECO on k04: 152 cells added and 100 swapped to SLVT; superseded with k04 (set_store_switch)
k06,dpd_chain,final,13.8,0.0,17.8,-,0,-,release 1.0's base with pins from release 1.0's list; the all-layer ECO then stopped on 'no net g_tap[0].u_table.sum_lo[12]' merged by repair into a buffer's output (set_store_switch)
k07,dpd_chain,final,7.5,0.0,18.0,-,0,-,release 1.0's base with release 1.0's pins and the sum nets dont-touch from the floorplan; loop slack 204.6 ps (set_store_switch)
k07,huila_dpd,final,12.6,0.0,19.0,-,0,-,top on k07 (set_store_switch)
k08,dpd_chain,final,11.2,0.0,18.0,-,0,-,all-layer ECO on k07: 152 cells added and 116 swapped to SLVT; saturated paths +81.5 ps (set_store_switch)
s24,dpd_chain,signoff,26.1,0.0,18.4,-,0,5789.2 um2 cells,sign-off of k01 (dpd_chain_spare) with --record: SIGNOFF PASS with 28 checks; 54.2 mW; drop 0.54% VDD 0.51% VSS; port skew 11.8 ps (set_store_switch)
s25,huila_dpd,signoff,39.0,0.0,18.1,-,0,3978.6 um2 cells,sign-off of k01's top (huila_dpd_spare) with --record and s24 inside: SIGNOFF PASS with 29 checks; 449.5 mW; drop 1.40% VDD 1.53% VSS; port skew 18.4 ps (set_store_switch)
s26,dpd_chain,signoff,-,-,-,-,0,-,sign-off of k02 (dpd_chain_metal) with --record against the synthesis of the saturating sources: SIGNOFF FAIL only on equiv with 70 of 4305 registers (u_apply's tap 1 products) undecided after 845 s (set_store_switch)
s27,dpd_chain,signoff,5.8,0.0,18.0,-,0,5688.6 um2 cells,sign-off of k03 (dpd_chain_1125) with --record: SIGNOFF PASS with 28 checks; 56.4 mW; drop 0.56% VDD 0.53% VSS; port skew 10.3 ps (set_store_switch)
s28,dpd_chain,signoff,25.9,0.0,18.4,-,0,-,sign-off of k02 (dpd_chain_metal) with --record against the base's synthesized netlist with the saturation inserted: SIGNOFF PASS with 29 checks; equiv 4305 of 4305 registers proved; frozen with no cell added removed moved or resized and 371 nets; superseded by s31 after the GDS was streamed again (set_store_switch)
s29,huila_dpd,signoff,-,-,-,-,-,-,sign-off of the metal top (huila_dpd_metal) with s28 inside: SIGNOFF OPEN (frozen tool row) but discarded because the own checks rebuilt the layouts under it (set_store_switch)
s30,huila_dpd,signoff,19.4,0.0,10.1,-,0,3983.5 um2 cells,sign-off of k03's top (huila_dpd_1125) with --record and s27 inside: SIGNOFF PASS with 29 checks; 468.3 mW; drop 1.46% VDD 1.59% VSS; port skew 16.3 ps (set_store_switch)
c02,all,final,-,-,-,-,-,-,clean checkout of dd60e10 with an empty build (make route-dpd_chain route-huila_dpd eco route-spare trial-spare eco-metal route-1125 at 8 threads in 710 s): all ten DEFs equal byte for byte to k07 k08 k01 k02 and k03 of the working copy (set_store_switch)
s31,dpd_chain,signoff,25.9,0.0,18.4,-,0,5789.2 um2 cells,sign-off of k02 (dpd_chain_metal) with --record on its GDS streamed again with an equal DEF: SIGNOFF PASS with 29 checks; 54.3 mW; frozen with no cell added removed moved or resized and 371 nets; equiv proved against the reference netlist (set_store_switch)
s32,huila_dpd,signoff,39.0,0.0,18.1,-,0,3978.6 um2 cells,sign-off of the metal top (huila_dpd_metal) with --record and s31 inside: SIGNOFF OPEN with 29 checks passed and frozen open (tool row: its start equals the final layout); 450.2 mW; drop 1.40% VDD 1.53% VSS (set_store_switch)
s33,dpd_chain,signoff,13.7,0.0,17.3,-,0,5658.0 um2 cells,sign-off of k07 (dpd_chain) with --record: SIGNOFF PASS with 28 checks; 54.1 mW; drop 0.54% VDD 0.51% VSS; port skew 10.2 ps (set_store_switch)
s34,dpd_chain,signoff,14.3,0.0,17.3,-,0,5680.9 um2 cells,sign-off of k08 (dpd_chain_eco) with --record: SIGNOFF PASS with 29 checks; 54.2 mW; frozen keeps ports clock tree placement pins and outline with 152 cells added and 116 resized (the SLVT swaps) and 356 nets; equiv proved against the reference netlist (set_store_switch)
s35,huila_dpd,signoff,19.5,0.0,16.4,-,0,3906.6 um2 cells,sign-off of k07's top (huila_dpd) with --record and s33 inside: SIGNOFF PASS with 29 checks; 448.4 mW; drop 1.40% VDD 1.53% VSS; port skew 29.6 ps (set_store_switch)
s36,huila_dpd,signoff,19.5,0.0,16.4,-,0,3906.6 um2 cells,sign-off of k08's top (huila_dpd_eco) with --record and s34 inside: SIGNOFF OPEN with 29 checks passed and frozen open (tool row: its start equals the final layout); 449.3 mW; drop 1.40% VDD 1.53% VSS (set_store_switch)
r05,all,signoff,5.8,0.0,10.1,-,0,-,release run of 1.0 1.1 and 1.2 (cc3030e) from a clean checkout: all ten DEFs equal byte for byte to k01 k02 k03 k07 and k08; --release SIGNOFF PASS for dpd_chain huila_dpd dpd_chain_eco dpd_chain_1125 huila_dpd_1125 dpd_chain_spare huila_dpd_spare dpd_chain_metal; huila_dpd_eco and huila_dpd_metal FAIL only on the frozen tool row; every own check passes; views written (worst setup and hold over the ten configurations) (release_r05)
