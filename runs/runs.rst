Runs
====

Each row is a flow run that decided something. Timing is at SS in the func mode, with OCV derates and 30 ps setup uncertainty, ideal clocks before the tree. Overflow and DRC count stay empty until global and detailed routing are run; the DRC column of route-1 and eco-1 is the router's own count, that of signoff-1 the command's verdict. Timing in eco-1 is the flow's own extraction, which then was never read back into the timer, so eco-1 timed without wire parasitics; from eco-2 on the flow reads its extraction back; its setup figure equals the command's to 0.1 ps, and its FF hold reads 2 ps lower (+0.1 against the command's worst +2.1 ps).

=========== ========= =================== ========= ============ ============= ========= ===== ========== ============================
run         commit    stage reached       WNS (ps)  TNS (ns)     hold SS/FF    overflow  DRC   area (um2) record
=========== ========= =================== ========= ============ ============= ========= ===== ========== ============================
synth-1     9d8afec   synthesis                                                                17,499     specification, Derived sizes
gpl-1       9d8afec   global placement    -272.5    -567.6       -7.1 / -15.9                  19,775     ``gpl-1.rst``
synth-2     def2972   synthesis                                                                17,898     ``place-2.rst``
gpl-2       def2972   global placement    -152.5    -24.7        -10.5 / -14.6                 19,826     ``place-2.rst``
place-2     d820665   placement           -71.1     -12.3        -10.6 / -14.1                 19,884     ``place-2.rst``
repair-2    84becb4   setup repair        +0.7      0.0          -10.6 / -14.1                 19,885     ``place-2.rst``
cts-1       7b30fc2*  clock tree, stopped -293.9    -444.4                                                ``cts-2.rst``
cts-2       7b30fc2*  clock tree          -68.4     -1.4         -95.1 / -83.4                 21,397     ``cts-2.rst``
cts-3       7b30fc2   clock tree          -68.4     -1.4         -90.2 / -79.9                 21,330     ``cts-2.rst``
cts-4       e85835b   clock tree          -2.9      -0.01        +22.5 / +1.5                  21,001     ``cts-4.rst``
cts-5       b7e9dfc   clock tree          -2.9      -0.01        +22.5 / +1.5                  21,001     ``cts-4.rst``
grt-1       64b3fc0   global route        -73.4     -71.9        +16.5 / -0.6  0               21,513     ``grt-1.rst``
route-1     92c233f   detailed route                                                     4     21,513     ``route-1.rst``
eco-1       cf4bdee   ECO, extracted      +116.8    0.0          -15.4 / -29.3           4     21,513     ``route-1.rst``
signoff-1   cf4bdee   signoff             -137.4    -143.3       FF -6.6                 fail  21,513     ``signoff-1.rst``
eco-2       1a53f08   ECO, extracted      -57.9     -18.3        +17.7 / +0.1            4     21,513     ``signoff-2.rst``
signoff-2   1a53f08   signoff             -57.9     -18.3        +2.1                    open  21,513     ``signoff-2.rst``
synth-3     188b647   synthesis                                                                18,148     ``place-3.rst``
gpl-3       188b647   global placement    -77.2     -4.3         -9.7 / -14.0                  19,809     ``place-3.rst``
place-3     188b647   placement           -39.6     -0.7         +8.3 / -14.1                  19,972     ``place-3.rst``
repair-3    188b647   setup repair        +27.1     0.0          +8.3 / -14.1                  19,974     ``place-3.rst``
synth-4     52ba268   synthesis                                                                18,173     ``synth-4.rst``
place-4     9489da9   placement           -158.8    -13.9        +8.3 / -14.4                  20,368     ``place-4.rst``
grt-2       64b3fc0*  global route        -99.1     -31.0        -5.2 / -33.2  0               21,548     ``grt-2.rst``
synth-5     f25533f   synthesis                                                                18,156     ``synth-5.rst``
gpl-5       8e60235   global placement    -115.0    -10.0        -9.7 / -14.3                  19,846     ``place-4.rst``
place-5     8e60235   placement           -170.9    -23.0        +7.8 / -13.8                  20,426     ``place-4.rst``
eco-3       13ce790   ECO, placed         -38.8     -5.0         +18.0 / +5.0                  21,571     ``eco-3.rst``
synth-6     0144122   synthesis                                                                18,236     ``synth-6.rst``
gpl-6       e8c4db6   global placement    -57.2     -5.8         -10.2 / -15.2                 19,925     ``layout-6.rst``
place-6     e8c4db6   placement           -67.8     -6.5         +7.5 / -14.0                  20,441     ``layout-6.rst``
repair-6    e8c4db6   setup repair        +35.5     0.0          +7.5 / -14.0                  20,444     ``layout-6.rst``
cts-6       e8c4db6   clock tree          +14.7     0.0          -18.8 / -31.2                 21,491     ``layout-6.rst``
grt-6       9d098a5   global route        +15.6     0.0          +25.4 / -3.9  0               22,007     ``layout-6.rst``
route-6     9d098a5   detailed route      +5.7      0.0          +23.7 / -6.4            0     22,007     ``route-6.rst``
eco-6       befa45b   ECO, extracted      +9.8      0.0          +24.1 / +5.0            0     22,007*    ``eco-6.rst``
signoff-3   befa45b   signoff, stopped                                                                        ``eco-6.rst``
gpl-7a      befa45b*  global placement    -481.8    -486.6       -10.5 / -15.1                 20,129     ``place-7a.rst``
place-7a    befa45b*  placement           -347.5    -331.4       +7.7 / -14.2                  20,712     ``place-7a.rst``
gpl-7       a8c2b57   global placement    -57.2     -5.8         -10.2 / -15.2                 19,925     ``layout-7.rst``
place-7     a8c2b57   placement           -67.8     -6.5         +7.5 / -14.0                  20,441     ``layout-7.rst``
repair-7    a8c2b57   setup repair        +35.5     0.0          +7.5 / -14.0                  20,444     ``layout-7.rst``
cts-7       a8c2b57   clock tree          +14.7     0.0          -18.8 / -31.2                 21,491     ``layout-7.rst``
grt-7       a8c2b57   global route        +15.6     0.0          +25.4 / -3.9  0               22,007     ``layout-7.rst``
route-7     a8c2b57   detailed route      +5.7      0.0          +23.7 / -6.4            0     22,007     ``layout-7.rst``
eco-7       a8c2b57   ECO, extracted      +9.8      0.0          +24.1 / +5.0            0     22,007*    ``layout-7.rst``
signoff-4   a8c2b57   signoff             +9.8      0.0          FF +2.2                 pass  21,810     ``signoff-4.rst``
gpl-8       ca1a3d5   global placement    -57.2     -5.8         -10.2 / -15.2                 19,925     ``layout-8.rst``
place-8     ca1a3d5   placement           -67.8     -6.5         +7.5 / -14.0                  20,441     ``layout-8.rst``
repair-8    ca1a3d5   setup repair        +35.5     0.0          +7.5 / -14.0                  20,444     ``layout-8.rst``
cts-8       ca1a3d5   clock tree          +14.7     0.0          -18.8 / -31.2                 21,491     ``layout-8.rst``
grt-8       ca1a3d5   global route        +15.6     0.0          +25.4 / -3.9  0               22,007     ``layout-8.rst``
route-8     ca1a3d5   detailed route      +5.7      0.0          +23.7 / -6.4            0     22,007     ``layout-8.rst``
eco-8       ca1a3d5   ECO, extracted      +9.8      0.0          +24.1 / +5.0            0     22,007*    ``layout-8.rst``
signoff-5   ca1a3d5   signoff, release    +9.8      0.0          FF +2.2                 pass  21,810     ``layout-8.rst``
eco-8a      ca1a3d5*  ECO, no detailed rt +14.6     0.0          +24.1 / +5.1                             ``eco-8a.rst``
eco-8a      ca1a3d5*  ECO, extracted      +1.8      0.0          +24.1 / +5.0            0                ``eco-8a.rst``
gpl-8b      ca1a3d5*  global placement    -92.7     -1.6         -10.5 / -14.4                 20,033     ``place-8b.rst``
place-8b    ca1a3d5*  placement           -113.3    -3.6         +7.4 / -14.0                  20,566     ``place-8b.rst``
repair-8b   ca1a3d5*  setup repair        +60.2     0.0          +7.4 / -14.0                  20,568     ``place-8b.rst``
cts-8b      ca1a3d5*  clock tree          +26.8     0.0          -27.5 / -36.7                 21,657     ``place-8b.rst``
gpl-9       93083ef   global placement    -92.7     -1.6         -10.5 / -14.4                 20,033     ``layout-9.rst``
place-9     93083ef   placement           -113.3    -3.6         +7.4 / -14.0                  20,566     ``layout-9.rst``
repair-9    93083ef   setup repair        +60.2     0.0          +7.4 / -14.0                  20,568     ``layout-9.rst``
cts-9       93083ef   clock tree          +26.8     0.0          -27.5 / -36.7                 21,657     ``layout-9.rst``
grt-9       93083ef   global route        +7.7      0.0          +17.4 / -6.7  0               22,133     ``layout-9.rst``
route-9     93083ef   detailed route      +2.0      0.0          +12.8 / -8.2            0     22,133     ``layout-9.rst``
eco-9       93083ef   ECO, stopped        +2.0      0.0          +23.0 / +5.0                             ``layout-9.rst``
eco-9t      ad5d3c4   ECO route, stopped                                                                        ``layout-9.rst``
eco-9f      27000db*  ECO route, all nets -13.0     -0.01        +23.9 / +2.9            0               ``layout-9.rst``
touch-9f    652cab4   ECO touch           +7.1      0.0          +23.9 / +2.9            0               ``layout-9.rst``
eco-9p      652cab4   ECO, no detailed rt +10.6     0.0          +23.0 / +5.0                             ``layout-9.rst``
gpl-10      652cab4   global placement    -76.5     -0.79        -10.3 / -13.3                 19,996     ``layout-10.rst``
place-10    652cab4   placement           -82.5     -2.11        +7.7 / -14.0                  20,503     ``layout-10.rst``
repair-10   652cab4   setup repair        +42.6     0.0          +7.7 / -14.0                  20,504     ``layout-10.rst``
cts-10      652cab4   clock tree          +34.7     0.0          -20.6 / -29.6                 21,570     ``layout-10.rst``
grt-10      652cab4   global route        +30.4     0.0          +23.5 / +5.6                  22,046     ``layout-10.rst``
route-10    652cab4   route, not kept                                                    0                ``layout-10.rst``
gpl-11      8e0fc96   global placement    -76.5     -0.79        -10.3 / -13.3                 19,996     ``layout-11.rst``
place-11    8e0fc96   placement           -82.5     -2.11        +7.7 / -14.0                  20,503     ``layout-11.rst``
repair-11   8e0fc96   setup repair        +42.6     0.0          +7.7 / -14.0                  20,504     ``layout-11.rst``
cts-11      8e0fc96   clock tree          +34.7     0.0          -20.6 / -29.6                 21,570     ``layout-11.rst``
grt-11      8e0fc96   global route        +30.4     0.0          +23.5 / +5.6                  22,046     ``layout-11.rst``
route-11    8e0fc96   detailed route      +12.9     0.0          +0.5 / -4.1             0     22,046     ``layout-11.rst``
eco-11      8e0fc96   ECO, all nets       +23.1     0.0          +21.9 / +4.0            0     21,840     ``layout-11.rst``
signoff-6   8e0fc96   signoff FAIL        +23.1     0.0          +15.8 / +2.8            0     21,840     ``layout-11.rst``
gpl-12      a40c856   global placement    -76.5     -0.79        -10.3 / -13.3                 19,996     ``layout-12.rst``
place-12    a40c856   placement           -82.5     -2.11        +7.7 / -14.0                  20,503     ``layout-12.rst``
repair-12   a40c856   setup repair        +42.6     0.0          +7.7 / -14.0                  20,504     ``layout-12.rst``
cts-12      a40c856   clock tree          +34.4     0.0          -20.6 / -29.6                 21,606     ``layout-12.rst``
grt-12      a40c856   global route        +26.0     0.0          +16.9 / +4.1                  22,079     ``layout-12.rst``
route-12    a40c856   detailed route      +27.1     0.0          -15.0 / -14.3           0     22,079     ``layout-12.rst``
eco-12      a40c856   ECO, touched nets   +29.0     0.0          +19.3 / +5.1            0     21,938     ``layout-12.rst``
signoff-7   a40c856   signoff FAIL        +29.0     0.0          +21.1 / +5.1            0     21,938     ``layout-12.rst``
eco-12b     8b65b2c*  ECO, touched nets   +23.6     0.0          +19.2 / +5.0            0                ``layout-12.rst``
signoff-8   8b65b2c*  signoff PASS        +23.6     0.0          +21.1 / +5.0            0     21,998     ``layout-12.rst``
gpl-13      ada5fa4   global placement    -119.1    -3.34        -8.4 / -14.8                  20,103     ``layout-13.rst``
place-13    ada5fa4   placement           -76.2     -2.33        +8.7 / -13.9                  20,590     ``layout-13.rst``
repair-13   ada5fa4   setup repair        +19.5     0.0          +8.7 / -13.9                  20,591     ``layout-13.rst``
cts-13p     9d4554b*  clock tree          +20.4     0.0          -13.7 / -22.9                 21,748     ``layout-13.rst``
gpl-14      9d4554b   global placement    -119.1    -3.34        -8.4 / -14.8                  20,103     ``layout-14.rst``
place-14    9d4554b   placement           -76.2     -2.33        +8.7 / -13.9                  20,590     ``layout-14.rst``
repair-14   9d4554b   setup repair        +19.5     0.0          +8.7 / -13.9                  20,591     ``layout-14.rst``
cts-14      9d4554b   clock tree          +20.4     0.0          -13.7 / -22.9                 21,748     ``layout-14.rst``
grt-14      9d4554b   global route        +15.4     0.0          +26.6 / +7.5                  22,222     ``layout-14.rst``
route-14    9d4554b   detailed route      -20.6     -0.24        +19.8 / +1.5            0     22,222     ``layout-14.rst``
eco-14      9d4554b   ECO, full reroute   -16.6     -0.03        +22.8 / +3.4            3,838            ``layout-14.rst``
signoff-9   9d4554b   signoff FAIL        -16.6     -0.03                                                   ``layout-14.rst``
eco-14b     3e11327*  ECO, stopped in rt  +1.8      0.0          +23.7 / +5.2                             ``layout-14.rst``
gpl-15      79a8f49   global placement    -119.1    -3.34        -8.4 / -14.8                  20,103     ``layout-15.rst``
place-15    79a8f49   placement           -76.2     -2.33        +8.7 / -13.9                  20,590     ``layout-15.rst``
repair-15   79a8f49   setup repair        +19.5     0.0          +8.7 / -13.9                  20,591     ``layout-15.rst``
cts-15      79a8f49   clock tree          +20.4     0.0          -13.7 / -22.9                 21,748     ``layout-15.rst``
grt-15      79a8f49   global route        +15.4     0.0          +26.6 / +7.5                  22,222     ``layout-15.rst``
route-15    79a8f49   detailed route      -20.6     -0.24        +19.8 / +1.5            0     22,222     ``layout-15.rst``
eco-15      d5b7f0f   ECO, stopped in rt  +1.8      0.0          +23.7 / +5.2                             ``layout-15.rst``
eco-16      ac98c08*  ECO, touched nets   +13.1     0.0          +23.7 / +5.1            0                ``layout-16.rst``
signoff-10  ac98c08*  signoff PASS        +13.1     0.0          +24.6 / +5.1            0     22,027     ``layout-16.rst``
gpl-17      ac98c08   global placement    -119.1    -3.34        -8.4 / -14.8                  20,103     ``layout-17.rst``
place-17    ac98c08   placement           -76.2     -2.33        +8.7 / -13.9                  20,590     ``layout-17.rst``
repair-17   ac98c08   setup repair        +19.5     0.0          +8.7 / -13.9                  20,591     ``layout-17.rst``
cts-17      ac98c08   clock tree          +20.4     0.0          -13.7 / -22.9                 21,748     ``layout-17.rst``
grt-17      ac98c08   global route        +15.4     0.0          +26.6 / +7.5                  22,222     ``layout-17.rst``
route-17    ac98c08   detailed route      -20.6     -0.24        +19.8 / +1.5            0     22,222     ``layout-17.rst``
eco-17      ac98c08   ECO, touched nets   +13.1     0.0          +23.7 / +5.1            0                ``layout-17.rst``
signoff-11  ac98c08   signoff PASS        +13.1     0.0          +24.6 / +5.1            0     22,027     ``layout-17.rst``
gpl-18      eedafea   global placement    -119.1    -3.34        -8.4 / -14.8                  20,103     ``layout-18.rst``
place-18    eedafea   placement           -76.2     -2.33        +8.7 / -13.9                  20,590     ``layout-18.rst``
repair-18   eedafea   setup repair        +19.5     0.0          +8.7 / -13.9                  20,591     ``layout-18.rst``
cts-18      eedafea   clock tree          +20.4     0.0          -13.7 / -22.9                 21,748     ``layout-18.rst``
grt-18      eedafea   global route        +15.4     0.0          +28.6 / +7.0                  22,218     ``layout-18.rst``
route-18    eedafea   detailed route      -32.8     -0.65        +21.8 / +1.3            0     22,218     ``layout-18.rst``
eco-18      eedafea   ECO, touched nets   +9.2      0.0          +24.7 / +5.0            0     22,025     ``layout-18.rst``
signoff-12  eedafea   signoff PASS        +9.2      0.0          +26.3 / +5.2            0     22,025     ``layout-18.rst``
gpl-19      5cd9339   global placement    -119.1    -3.34        -8.4 / -14.8                  20,103     ``layout-19.rst``
place-19    5cd9339   placement           -76.2     -2.33        +8.7 / -13.9                  20,590     ``layout-19.rst``
repair-19   5cd9339   setup repair        +19.5     0.0          +8.7 / -13.9                  20,591     ``layout-19.rst``
cts-19      5cd9339   clock tree          +20.4     0.0          -13.7 / -22.9                 21,748     ``layout-19.rst``
grt-19      5cd9339   global route        +10.1     0.0          +26.0 / +7.1                  22,225     ``layout-19.rst``
=========== ========= =================== ========= ============ ============= ========= ===== ========== ============================

The area column gives the standard-cell area without the macros (7,022 um2) and with the taps. Global placement of gpl-1 and gpl-2 was timing driven, and their figures are before placement repair. Run grt-2 is the global route stage of 64b3fc0 with other layer adjustments, on the database of route-1. Runs cts-1 and cts-2 used earlier states of the clock tree stage of 7b30fc2 (marked with an asterisk), whose differences ``cts-2.rst`` gives, and their timing has propagated clocks. The commit is that of the RTL for the synthesis and global placement rows up to gpl-2, and that of the flow scripts for place-2 and the later rows, whose RTL is def2972; synth-3 differs from synth-2 in the synthesis script only. Synth-4 has the RTL of 52ba268 and the synthesis script of synth-3. Run eco-3 stops before the detailed route, which did not fit in memory; its timing has the extraction of route-1 on every net except the nets of the cells that it adds, which carry placement estimates.

Runs gpl-18 to signoff-12 are layout run 18, one ``make signoff`` from a clean checkout of eedafea, stopped once in the ECO stage and continued from that stage in a new clone of the same commit with the same build folder; its stages add up to 4 h 25 min without the stopped attempt. The M3 keep-outs first change the global route stage; the route-18 row is the ECO stage's first line, the area of eco-18 and signoff-12 is the command's cell area, and signoff-12 gave SIGNOFF PASS with 29 checks passed, while the own metal rules check failed on its GDS (M1 gaps at short edges and wire ends on adjacent tracks of M4 to M6) and the other five own checks passed. Runs gpl-17 to signoff-11 are layout run 17, one ``make signoff`` from a clean checkout of ac98c08 in 7 h 28 min; every figure through the ECO stage equals layout runs 15 and 16, and signoff-11 gave SIGNOFF PASS with signoff-10's figures and every own check passing. Its GDS, like layout run 16's, breaks the kit's rule M5.W.3 at the clock pin, which the drc samples of signoff-10 and signoff-11 did not cover, and the metal rules check of later commits was not run on it (``layout-17.rst``). Runs eco-16 and signoff-10 (marked) are layout run 16: the ECO stage, final, GDS and sign-off of ac98c08 on layout run 15's build folder, whose stages through the route ac98c08 leaves unchanged, so not a run from a clean checkout of one commit; signoff-10 gave SIGNOFF PASS with 29 checks passed and every own check passing, and its area is the command's cell area. Run eco-15 is the ECO stage of d5b7f0f in layout run 15, stopped in its second targeted route after DRT-1231; its row is the stage's last line before its detailed route, with the new nets on placement estimates. Runs gpl-15 to route-15 are one ``make route`` from a clean checkout of 79a8f49 on a new machine, followed in the same clone and build folder by ``make signoff`` of d5b7f0f, which changes only the ECO stage; every summary through grt-15 and the route stage's router counts equal layout run 14's, and the route-15 row is the ECO stage's first line. Runs gpl-14 to eco-14 and signoff-9 are one ``make signoff`` from a clean checkout of 9d4554b; the route-14 row is the ECO stage's first line, and signoff-9 failed slack and record with 27 checks passed. Run eco-14b (marked) is the ECO stage of 3e11327 on a copy of layout run 14's build folder, not a run from a clean checkout. It was stopped in the third pass of its full reroute after DRT-1231, and its row is the stage's last line before its detailed route, with the new nets on placement estimates. Runs gpl-13 to repair-13 are one ``make signoff`` from a clean checkout of ada5fa4 that stopped in the tree stage on a name taken by the placement stage's gate copies, and cts-13p (marked) is the tree stage of 9d4554b on repair-13's database at 6 threads. Runs gpl-12 to eco-12 and signoff-7 are one ``make signoff`` from a clean checkout of a40c856, which ended in 4 h 05 min with SIGNOFF FAIL on the slew of one net at FF alone and every own check passing; the route-12 row is the ECO stage's first line, and the area of eco-12 and signoff-7 is the command's cell area. Runs eco-12b and signoff-8 (marked) are the ECO stage of 8b65b2c and the stages and sign-off after it on a copy of layout run 12's build folder, not a run from a clean checkout. Runs gpl-11 to eco-11 and signoff-6 are one ``make signoff`` from a clean checkout of 8e0fc96 (the build inputs of 652cab4) on a new machine, which ended in 4 h 59 min with SIGNOFF FAIL on clock pin slew at TT alone and every own check passing; the route-11 row is the ECO stage's first line, and the area of eco-11 and signoff-6 is the command's cell area. Runs gpl-10 to route-10 are one ``make signoff`` from a clean checkout of 652cab4 that ended when the machine was shut down after the route stage's router had finished; its DRC figure is the router's last pass, and nothing after it was kept. Runs gpl-9 to eco-9 are one ``make signoff`` from a clean checkout of 93083ef that stopped in the ECO stage's detailed route (DRT-1231), so it has no sign-off; the route-9 row is the ECO stage's first line (the route stage's wires on the ECO stage's extraction), and the eco-9 row its last line before its detailed route, with the new nets on placement estimates. Run eco-9t is the ECO stage's ``eco_route.tcl`` of ad5d3c4 on the database of eco-9; its router stopped with DRT-1231 in each attempt. Run eco-9f is the ``eco_route.tcl`` of 27000db on the same database with every signal wire destroyed before the router (marked), and touch-9f is ``flow/eco_touch.tcl`` of 652cab4 on eco-9f's routed database and extraction. Run eco-9p is the ECO stage of 652cab4 up to its detailed route, on route-9's database. Runs gpl-8b to cts-8b are the flow of ca1a3d5 with synthesis buffering bounded at 16 loads (marked), at 2 threads under ``nice 19`` beside the release run, so they differ from the 14-thread rows in thread count too. Run eco-8a is the ECO stage's ``eco_apply.tcl`` of ca1a3d5 with the clock skew step added (marked), on route-7's database, whose first row stops before the detailed route, with the new nets on placement estimates, and whose second row is the detailed route, final extraction and clock tree check run on it afterwards. Runs gpl-8 to eco-8 and signoff-5 are the release run, one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of ca1a3d5; every figure through the ECO equals layout run 7, and the area of eco-8 (marked) is that of grt-8. Runs gpl-7 to eco-7 are one ``make signoff`` at a8c2b57 from an empty build folder; every figure through the ECO equals layout run 6 and eco-6, and its area (marked) is that of grt-7. Runs gpl-7a and place-7a are the flow of befa45b with global placement not timing driven (marked), stopped in the repair stage at -180.9 ps. Run eco-6 is the ECO stage of befa45b on route-6; its area (marked) is route-6's, since its 63 added cells were not summed. Sign-off on it (signoff-3) was stopped by a machine restart about 35 minutes in, before its verdict; ``eco-6.rst`` gives the checks that had finished. Run route-6 is timed on the flow's own extraction of its routed database, with no ECO. Runs gpl-6 to grt-6 are one ``make grt`` on the netlist of synth-6 (RTL of 0144122); grt-6 ran the global route stage of 9d098a5 on the tree of cts-6. Run margin-1 (``margin-1.rst``) is no flow run. It compares the setup slack of cts-5, grt-1 and route-1 endpoint by endpoint and derives from it the setup margin that repair needs before routing. Runs gpl-19 to grt-19 are layout run 19, one ``make signoff`` from a clean checkout of 5cd9339 with the router rules for M1 and M4 to M7, still in its detailed route when this table was last written. Run rules-1 (``rules-1.rst``) is no run of this block: it lays out the kit's reference flow's gcd example with and without the router rules of 3a3fee9 to 5cd9339 for the M1 and M4 to M7 gaps and measures each GDS with the metal rules check.
