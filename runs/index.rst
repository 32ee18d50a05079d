=========
Run table
=========

Every run that decided something is listed in the following table. Slack is the
worst setup slack at the slow corner with the grade derates, clocks ideal, parasitics
estimated from placement. Overflow is the global-route estimate after placement of three
congestion iterations, except for g1, a full global route of p6, and g2 to g4, global
routes of p10's clock tree stage. The cts row's slack comes with propagated clocks and
hold is the worst of both corners. The groute rows of p11 have the full global route's
overflow and slack with its parasitics; r3's row has sign-off's slack on the routed layout
(slow corner for setup, fast for hold) and the detailed router's violation count in
place of the overflow. p7 to p9, b3, p14 and b4 were placed
without timing-driven mode. b3 was routed globally without a clock tree, with
ideal clocks, and its groute slack is the worst of both clocks. Runs from p12 on use the wider line store channels, b4 also 90 um
FIFO channels; p13 uses the RTL of the size gate change (427e3ca), and its groute row
is the official build's global route with the trunk rule (commit 4e9aee0). n2 is
p13's clock tree database routed globally with higher layer adjustments. p15 is the
flow of commit 444343c (bypass buffers spread) from repair on; its hold after the
tree is a removal check. b5 is p15's flow with a 340 um gap between the stacks and
a 60 um east strip. r5 is the detailed routing of p15's global route, stopped in
iteration 14 with 285 violations. b6 is the flow of commit 95f5713 with 110 um FIFO
channels, b7 is b6 with b5's gap and strip, and b8 is b6 with a placement blockage in the gap beside the middle line store banks. r6 is the routing stage of commit a4bf79c on b6's global route (its row has the flow's own extraction and the router's count after the antenna rounds), and s6 the whole sign-off run on r6's final database (setup at the slow corner, hold at the slow corner, sign-off's routing rule violations). g9 is b6's clock tree database routed globally by a trial stage that routes only the trunk nets as clock nets (Metal4 and Metal5), stopped in its antenna repair. b9 and b10 are the flow of commit 4bf9653 with the line store arrangements edges and pairs and a fixed buffer at every SRAM output, from b6's netlist, with the global routing stage of commit fda6ba9, and b11 is the same flow with the column arrangement. g10 and g11 are b6's clock tree database through the global routing stage of commit fda6ba9 (antenna repair without and with -allow_congestion; g10 was stopped in the repair). b12 is the first closure run: RTL b2bfbf7, the edges arrangement and the flow of commit 436f608. g12 is b12's clock tree database routed globally with 50 congestion iterations. b13 and b14 are b12's netlist with 130 and 150 um FIFO channels (flow of commit 148f07a), and d13 is a probe of the routing stage on b13's global route, stopped in iteration 2. r13 is the routing stage of commit 7e5089a on b13's global route (its row has the flow's own extraction at the nominal corner and the router's count), q13 the sign-off checks routing, antenna, drc, lvs, slack, clocks and electrical on r13's final database, and s13 the whole sign-off run on it (setup at the slow corner, hold at the fast corner, TNS of both clocks in func). e13, e14 and e15 are the ECO stage on r13 (commits 8577ead, 98c4c3a and 4043a90), all stopped in their detailed route. e16 is the ECO stage of commit c5fd06b on r13 (its row has the stage's extraction scaled 1.12 and 0.88, timed again in a scratch session with the right factors, and the router's count), and s16 the whole sign-off run on e16's final database (setup at the slow corner, hold at the fast corner in shift, TNS in func, and sign-off's routing rule violations, which come from the router's patches that the stage's order lost). e17 is the ECO stage of commits b874171 and 713f090 on r13 (stage's own extraction with the right factors, hold at the slow corner, the router's count), q17 sign-off's antenna, electrical and slack checks on e17's final database, and s17 the whole sign-off run on it (recorded). a17 is a scratch round of diodes on e17's routed wires and a route of the database as it stood (antenna nets in place of the overflow). e18 is the ECO stage of commit ae91a78 (1.2 more capacitance in the slow corner's estimates) on r13, stopped by GRT-0232 in its setup repair (slack after repair_design on its estimates). z17 is the sizing and antenna round (make eco-size, commit 9183dce) on e17; its first four starts wrote no database (record closure_fourth), and its row is the fifth start's own extraction after the route (hold at the slow corner) with the router's count. w17 is the whole sign-off run on z17's final database (setup at the slow corner, hold at the fast corner, TNS in func), and x17 the same run again after the antenna check's stale pending row was removed (recorded, SIGNOFF OPEN). z18 is the sizing round with buffers from repair_design and the main route's trunk guides on e17 (slack of its repair on e17's extraction before the route, hold at the slow corner), stopped in or before its route in its first four starts, and in its fifth start after iteration 3 of its route (the router's count then). c19 and c20 are the closing round (make eco-close) on z17, with and without repair_design (commit 8e6e698 for c20; rows of the stage's own extraction after the route, c19's hold not read, c20's at the fast corner, and the router's count), and s20 the whole sign-off run on c20's final database (recorded, SIGNOFF OPEN; setup at the slow corner, hold at the fast corner, TNS in func). c21 is the closing round of branch c21 (commit 19acfa8: buffers counted against the range, series buffers removed, the ECO stage's trunk guides) on z17, and s21 its whole sign-off run (SIGNOFF FAIL on clock slew, not taken). b22 is the flow, its scripts unchanged since run c20, on the repaired RTL (merge 6414e3c, record repairs) from synthesis on a new machine with no stage kept. r22 is its routing stage (the stage's own extraction at the slow corner, hold at the fast corner, the router's count after its bound of 10 iterations), and f22 the route fix stage of make route-fix on r22, stopped with 6 shorts left after two of its routes. u22 is the route fix stage of commit 5c7aabc on r22 in two sessions (the first took r22's 22 markers to 6 shorts of three nets to fifo_bank[0]'s Metal5 straps, the second gave those nets guides round the macros and routed to no violation, then two antenna rounds took 55 nets to 0); its row is the stage's own extraction scaled 1.12 and 0.88 with the func mode's path exceptions (setup at the slow corner, hold the worse of both corners, -0.100 ns at the slow one and -0.003 ns at the fast one), 3,166 pins over the slew limit at the slow corner. s22 is the whole sign-off run on u22's final database (recorded, SIGNOFF FAIL on one DRC marker; setup at the slow corner, TNS in func, hold at the slow corner, sign-off's routing rule violations). z22 is the sizing and hold round (make eco-size ECO=4, commit 94aec1a) on u22 (its row: the stage's own extraction after its route, setup at the slow corner, hold at the fast corner, the router's count), and w22 the whole sign-off run on z22's final database (recorded, SIGNOFF OPEN; setup at the slow corner, TNS in func, hold at worst). b24 is the flow of commit b13642e (repair at global route) on the RTL of the second repairs (f7c297d, record repairs_second) from synthesis; its groute row is the stage's report after the repair and the incremental route (overflow of both routes). r24 is its routing stage (the stage's own extraction, hold at the fast corner, the router's count after 9 iterations), u24 the route fix stage on r24 (its own extraction scaled 1.12 and 0.88 with the path exceptions; hold at the slow corner), and s24 the whole sign-off run on u24's final database (ECO=0; recorded, SIGNOFF FAIL on one antenna net; setup at the slow corner, hold at the slow corner, pix_clk not read). b24, r24 and u24 were built again on a new machine from commit 49bd209 with the same figures (record repairs_second). c25 is the closing round of commit e0a2d80 (make eco-close ECO=6) on u24, and k25 the same round without its slew sizing (ECO_CLOSE_SLEW=0) in a second work tree; both were stopped in their detailed route at the session's end, so their rows have no figures of a routed layout (the preparation's own estimate is in the record). b26 is the flow of commit f3c2d79 (the lane-count multicycle path read from the clock tree on, weak clock buffers sized and the repair on scaled slow-corner wires at global route) on the RTL of the third repair (c955c17, record repairs_third) from synthesis; a first start of the same RTL without the path exception at the tree was stopped in its global routing stage (record repairs_third). Its groute row is the stage's report after the repair and the incremental route, on the platform's wire values. r26 is its routing stage (the stage's own extraction, hold at the fast corner, the router's count after its bound of 10 iterations), u26 the route fix stage on r26 (its own extraction scaled 1.12 and 0.88 with the path exceptions; hold at the slow corner, -0.031 ns at the fast one), and s26 the whole sign-off run on u26's final database (ECO=0; recorded, SIGNOFF FAIL on clock slew and u24's stale antenna row; setup at the slow corner, hold at the slow corner, pix_clk not read). b27 is the flow of commit f3c2d79's scripts, unchanged, on the RTL of the fourth repair (469704b, record repairs_fourth) from synthesis on a new machine, 12 threads; its groute row is the stage's report after the repair and the incremental route, on the platform's wire values. r27 is its routing stage (the stage's own extraction, the router's count after its bound of 10 iterations); the route fix stage on r27 did not end within the session (26 markers after its first session, the second routing; record repairs_fourth). Runs from p10 on use the RTL of commit 728159d with the
flow of commit e25875c or later.

=====  ==========  ===============  =========  ========  ========  ========  ========  ==========  ===========  ========================
Run    Date        RTL              Stage      link WNS  pix WNS   TNS (ns)  Hold      Overflow    Cell area    Record
=====  ==========  ===============  =========  ========  ========  ========  ========  ==========  ===========  ========================
s1     2026-12-25  2464362 + pixel  synthesis                                                      878k um2     synthesis_first
p1     2026-12-25  2464362 + pixel  placement  -8.022    -13.148   -9892     not run   53,503      864k um2     placement_first
p2     2026-12-25  morning, TD      placement  -2.844    -2.808    -1192     not run   33,574      992k um2     placement_first
p3     2026-12-25  pixel retimed    placement  -0.562    0.000     -40       not run   not read    not read     placement_retime
p4     2026-12-25  intermediate     placement  -0.369    -0.373    -16.2     not run   not read    1,008k um2   placement_retime
p4     2026-12-25  intermediate     repair     -0.051    0.000     -0.1      not run   not read    not read     placement_retime
p5     2026-12-25  728159d          placement  -5.213    -4.874    -3198     not run   28,202      not read     placement_retime
p5     2026-12-25  728159d          repair     -0.270    -1.074    -5.9      not run   not read    not read     placement_retime
p6     2026-12-25  728159d          repair     -0.009    -0.082    -0.3      not run   not read    1,053k um2   placement_retime
g1     2026-12-25  728159d          groute                                             35,095                   routability
p7     2026-12-25  728159d          placement  -5.870    -7.185    -4242     not run   61,653      not read     routability
p8     2026-12-25  728159d          placement  -9.293    -6.288    -6510     not run   76,304      not read     routability
p9     2026-12-25  728159d          placement  -6.979    -5.030    -3143     not run   10,404      not read     routability
p10    2026-12-25  728159d          placement  -5.310    -4.246    -2529     not run   9,996       1,050k um2   routability
p10    2026-12-25  728159d          repair     -0.026    -0.012    -0.05     not run   not read    1,084k um2   routability
p10    2026-12-25  728159d          cts        -0.365    +0.279    -1.3      +0.016    not read    1,190k um2   clock_tree
c13    2026-12-25  728159d          cts        -0.272    +0.226    -1.0      +0.040    not read    1,191k um2   clock_tree
g2     2026-12-25  728159d          groute                                             stopped                  clock_tree
g3     2026-12-25  728159d          groute                                             stopped                  clock_tree
g4     2026-12-25  728159d          groute                                             2,275                    clock_tree
g5     2026-12-25  728159d          groute                                             2,275                    clock_tree
c14    2026-12-25  728159d          cts        -0.272    +0.226    -1.0      +0.040    not read    1,191k um2   routing_pass
g6     2026-12-25  728159d          groute                                             2,304                    routing_pass
p11    2026-12-25  728159d          placement  -5.310    -4.246    -2529     not run   10,030      1,050k um2   routing_pass
p11    2026-12-25  728159d          repair     -0.026    -0.012    -0.05     not run   not read    1,084k um2   routing_pass
p11    2026-12-25  728159d          cts        +0.084    +0.225    0.0       +0.040    not read    1,191k um2   routing_pass
p11    2026-12-25  728159d          groute     -1.297    -8.042    -1734     not run   2,294       1,191k um2   routing_pass
r1     2026-12-25  728159d          droute                                             stopped                  routing_pass
r2     2026-12-25  728159d          droute                                             stopped                  routing_pass
r3     2026-12-25  728159d          droute     -2.476    -8.643    -1968     -0.047    10,936 DRC  1,191k um2   routing_pass
b3     2026-12-26  728159d          placement  -6.642    -4.003    -3294     not run   not read    not read     floorplan_channels
b3     2026-12-26  728159d          repair     -0.076    -0.061    -0.4      not run   not read    not read     floorplan_channels
b3     2026-12-26  728159d          groute     -1.562              -370      not run   132                      floorplan_channels
p12    2026-12-26  728159d          placement  -5.764    -4.881    -3230     not run   not read    not read     floorplan_channels
p12    2026-12-26  728159d          repair     -0.064    0.000     -0.1      not run   not read    not read     floorplan_channels
p12    2026-12-26  728159d          cts        +0.130    +0.235    0.0       +0.005    not read    1,175k um2   floorplan_channels
p12    2026-12-26  728159d          groute     -0.928    -1.880    -202      not run   2,365       1,175k um2   floorplan_channels
n1     2026-12-26  728159d          groute                                             2,396                    floorplan_channels
p14    2026-12-26  728159d          cts        -0.234    +0.287    -0.8      -0.006    not read    1,177k um2   floorplan_channels
p14    2026-12-26  728159d          groute     -1.560    -3.969    -754      not run   2,915       1,177k um2   floorplan_channels
b4     2026-12-26  728159d          groute     -2.566    -1.756    -299      not run   361         1,186k um2   floorplan_channels
p13    2026-12-26  427e3ca          placement  -2.658    -4.169    -2359     not run   not read    not read     floorplan_channels
p13    2026-12-26  427e3ca          repair     -0.039    -0.003    -0.1      not run   not read    not read     floorplan_channels
p13    2026-12-26  427e3ca          cts        +0.232    +0.245    0.0       +0.002    not read    1,184k um2   floorplan_channels
p13    2026-12-26  427e3ca          groute     -2.658    -2.328    -698      not run   261         1,184k um2   floorplan_channels
r4     2026-12-26  427e3ca          droute                                             stopped                  floorplan_channels
n2     2026-12-26  427e3ca          groute                                             7,353                    floorplan_channels
p15    2026-12-26  427e3ca          repair     -0.080    -0.019    -0.1      not run   not read    not read     floorplan_channels
p15    2026-12-26  427e3ca          cts        +0.162    +0.231    0.0       -0.037    not read    1,184k um2   floorplan_channels
p15    2026-12-26  427e3ca          groute     -2.202    -2.561    -542      not run   254         1,184k um2   floorplan_channels
b5     2026-12-26  427e3ca          cts        +0.188    +0.264    0.0       +0.014    not read    not read     floorplan_channels
b5     2026-12-26  427e3ca          groute                                             655                      floorplan_channels
r5     2026-12-26  427e3ca          droute                                             stopped                  routing_second
b6     2026-12-26  427e3ca          cts        +0.214    +0.263    0.0       +0.030    not read    1,185k um2   routing_second
b6     2026-12-26  427e3ca          groute     -1.762    -1.669    -553      not run   291         1,185k um2   routing_second
b7     2026-12-26  427e3ca          cts        +0.264    +0.186    0.0       +0.005    not read    1,182k um2   routing_second
b7     2026-12-26  427e3ca          groute     -3.528    -3.746    -2207     not run   411         1,182k um2   routing_second
b8     2026-12-26  427e3ca          cts        +0.145    +0.242    0.0       +0.044    not read    1,198k um2   routing_second
b8     2026-12-26  427e3ca          groute     -2.987    -3.319    -958      not run   261         1,198k um2   routing_second
r6     2026-12-26  427e3ca          droute     -4.436    -3.144    -1471     not run   2,586 DRC   1,187k um2   routing_third
s6     2026-12-26  427e3ca          signoff    -5.418    not read  -2075     -1.602    645 rules   1,187k um2   routing_third
g9     2026-12-26  427e3ca          groute                                             257                      routing_third
b9     2026-12-26  427e3ca          placement  -4.639    -3.161    -1898     not run   5,019       1,044k um2   floorplan_data_flow
b9     2026-12-26  427e3ca          repair     0.000     -0.091    -0.1      not run   not read    1,068k um2   floorplan_data_flow
b9     2026-12-26  427e3ca          cts        +0.204    +0.249    0.0       +0.038    not read    1,173k um2   floorplan_data_flow
b9     2026-12-26  427e3ca          groute     -0.620    -0.582    -107      not run   13          1,173k um2   floorplan_data_flow
b10    2026-12-26  427e3ca          placement  -3.963    -3.599    -1912     not run   6,282       1,043k um2   floorplan_data_flow
b10    2026-12-26  427e3ca          repair     0.000     -0.025    -0.0      not run   not read    1,074k um2   floorplan_data_flow
b10    2026-12-26  427e3ca          cts        +0.136    +0.194    0.0       -0.074    not read    1,188k um2   floorplan_data_flow
b10    2026-12-26  427e3ca          groute     -1.138    -1.956    -187      not run   74          1,188k um2   floorplan_data_flow
b11    2026-12-26  427e3ca          placement  -3.112    -4.959    -2301     not run   10,390      1,049k um2   floorplan_data_flow
b11    2026-12-26  427e3ca          repair     -0.007    -0.001    -0.0      not run   not read    1,076k um2   floorplan_data_flow
b11    2026-12-26  427e3ca          cts        +0.174    +0.296    0.0       0.000     not read    1,191k um2   floorplan_data_flow
b11    2026-12-26  427e3ca          groute     -3.187    -1.357    -417      not run   326         1,191k um2   floorplan_data_flow
g10    2026-12-26  427e3ca          groute                                             257                      closure_first
g11    2026-12-26  427e3ca          groute     -1.955    -1.697    -545      not run   257                      closure_first
b12    2026-12-26  b2bfbf7          placement  -6.065    -5.187    -2976     not run   5,167       1,046k um2   closure_first
b12    2026-12-26  b2bfbf7          repair     -0.140    0.000     -0.1      not run   not read    1,070k um2   closure_first
b12    2026-12-26  b2bfbf7          cts        -0.420    +0.308    -0.4      +0.025    not read    1,176k um2   closure_first
b12    2026-12-26  b2bfbf7          groute     -1.222    -0.537    -85       not run   264         1,176k um2   closure_first
g12    2026-12-26  b2bfbf7          groute                                             293                      closure_first
b13    2026-12-26  b2bfbf7          placement  -4.910    -4.858    -3075     not run   4,481       1,048k um2   closure_first
b13    2026-12-26  b2bfbf7          repair     -0.139    -0.015    -0.3      not run   not read    1,074k um2   closure_first
b13    2026-12-26  b2bfbf7          cts        -0.286    +0.256    -0.8      +0.038    not read    1,178k um2   closure_first
b13    2026-12-26  b2bfbf7          groute     -0.902    -0.721    -113      not run   1           1,178k um2   closure_first
b14    2026-12-26  b2bfbf7          placement  -7.293    -6.469    -3319     not run   5,357       1,048k um2   closure_first
b14    2026-12-26  b2bfbf7          repair     -0.283    -0.035    -0.3      not run   not read    1,075k um2   closure_first
b14    2026-12-26  b2bfbf7          cts        -0.579    +0.297    -0.6      +0.010    not read    1,185k um2   closure_first
b14    2026-12-26  b2bfbf7          groute     -1.218    -0.341    -56       not run   25          1,185k um2   closure_first
d13    2026-12-26  b2bfbf7          droute                                             stopped                  closure_first
r13    2026-12-27  b2bfbf7          droute     -0.894    -0.592    -23.8     +0.506    0 DRC       1,178k um2   closure_second
q13    2026-12-27  b2bfbf7          signoff    -1.278    -0.887    -88.8     +0.0005   0 rules     1,180k um2   closure_second
s13    2026-12-27  b2bfbf7          signoff    -1.278    -0.887    -88.8     +0.0005   0 rules     1,180k um2   closure_second
e13    2026-12-27  b2bfbf7          eco                                                stopped                  closure_second
e14    2026-12-27  b2bfbf7          eco                                                stopped                  closure_second
e15    2026-12-27  b2bfbf7          eco                                                stopped                  closure_second
e16    2026-12-27  b2bfbf7          eco        -1.090    -0.248    -87.9     +0.018    0 DR        1,194k um2   closure_third
s16    2026-12-27  b2bfbf7          signoff    -0.996    -0.104    -63.7     +0.029    18,918      1,195k um2   closure_third
e17    2026-12-27  b2bfbf7          eco        -0.780    -0.109    -43.1     +0.001    0 DR                     closure_third
q17    2026-12-27  b2bfbf7          signoff    -0.664              -27.8     met       not run                  closure_third
s17    2026-12-27  b2bfbf7          signoff    -0.664              -27.8     +0.025    0 rules     1,204k um2   closure_third
a17    2026-12-27  b2bfbf7          eco                                                3 antenna                closure_fourth
e18    2026-12-27  b2bfbf7          eco        -2.659                        -0.104    stopped                  closure_fourth
z17    2026-12-27  b2bfbf7          eco        -0.568    0.000     -5.6      +0.110    0 DR                     closure_fifth
w17    2026-12-27  b2bfbf7          signoff    -0.400    +0.161    -3.1      +0.051    0 rules     1,208k um2   closure_fifth
x17    2026-12-28  b2bfbf7          signoff    -0.400    +0.161    -3.1      +0.051    0 rules     1,208k um2   closure_fifth
z18    2026-12-28  b2bfbf7          eco        -0.554                        +0.103    16,087 DR                closure_fifth
c19    2026-12-28  b2bfbf7          eco        -1.416    0.000     -83.4     not read  0 DR                     closure_sixth
c20    2026-12-28  b2bfbf7          eco        -0.141    0.000     -0.4      +0.049    0 DR                     closure_sixth
s20    2026-12-28  b2bfbf7          signoff    -0.060    +0.227    -0.1      +0.067    0 rules     1,209k um2   closure_sixth
c21    2026-12-28  b2bfbf7          eco        -0.157    0.000     -0.9      +0.052    0 DR                     closure_sixth
s21    2026-12-28  b2bfbf7          signoff    -0.076    +0.226    -0.1      +0.064    0 rules     1,209k um2   closure_sixth
b22    2026-12-28  6414e3c          placement  -5.430    -5.698    -2971     not run   5,355       1,049k um2   repairs
b22    2026-12-28  6414e3c          repair     -0.029    -0.035    -0.2      not run   not read    1,076k um2   repairs
b22    2026-12-28  6414e3c          cts        -0.191    -0.004    -0.2      +0.024    not read    1,185k um2   repairs
b22    2026-12-28  6414e3c          groute     -0.789    -0.514    -109      not run   5           1,185k um2   repairs
r22    2026-12-28  6414e3c          droute     -1.778    -0.496    -105      +0.475    22 DR       1,185k um2   repairs
f22    2026-12-28  6414e3c          eco                                                6 DR                     repairs
u22    2026-12-29  6414e3c          eco        -2.336    -0.967    -346      -0.100    0 DR                     repairs
s22    2026-12-29  6414e3c          signoff    -2.247    -0.804    -245.6    -0.072    0 rules     1,188k um2   repairs
z22    2026-12-29  6414e3c          eco        -1.164    -0.183    -12.1     +0.052    0 DR                     repairs
w22    2026-12-29  6414e3c          signoff    -1.084    -0.034    -8.0      +0.065    0 rules     1,201k um2   repairs
b24    2026-12-29  f7c297d          placement  -4.996    -4.406    -3413     not run   not read    1,057k um2   repairs_second
b24    2026-12-29  f7c297d          repair     -0.049    -0.005    -0.1      not run   not read    1,082k um2   repairs_second
b24    2026-12-29  f7c297d          cts        -0.143    -0.004    -0.1      +0.041    not read    1,196k um2   repairs_second
b24    2026-12-29  f7c297d          groute     -0.161    -1.039    -93.0     not run   0                        repairs_second
r24    2026-12-29  f7c297d          droute     -0.663    -0.465    -16.0     +0.444    0 DR                     repairs_second
u24    2026-12-29  f7c297d          eco        -1.171    -0.938    -143      -0.323    0 DR                     repairs_second
s24    2026-12-29  f7c297d          signoff    -1.072                        -0.304    0 rules     1,211k um2   repairs_second
c25    2026-12-30  f7c297d          eco                                                stopped                  repairs_second
k25    2026-12-30  f7c297d          eco                                                stopped                  repairs_second
b26    2026-12-31  c955c17          placement  -6.744    -3.766    -2882     not run   not read    1,056k um2   repairs_third
b26    2026-12-31  c955c17          repair     -0.580    -0.031    -1.3      not run   not read    1,082k um2   repairs_third
b26    2026-12-31  c955c17          cts        -0.428    +0.167    -0.6      -0.001    not read    1,192k um2   repairs_third
b26    2026-12-31  c955c17          groute     -0.379    -0.542    -50.0     not run   0                        repairs_third
r26    2026-12-31  c955c17          droute     -0.507    -0.137    -6.1      +0.302    4 DR                     repairs_third
u26    2026-12-31  c955c17          eco        -0.898    -0.567    -29.2     -0.056    0 DR                     repairs_third
s26    2026-12-31  c955c17          signoff    -0.802                        -0.038    0 rules     1,238k um2   repairs_third
b27    2027-01-01  469704b          placement  -5.330    -4.222    -3194     not run   not read    1,059k um2   repairs_fourth
b27    2027-01-01  469704b          repair     -0.915    -0.046    -4.6      not run   not read    1,090k um2   repairs_fourth
b27    2027-01-01  469704b          cts        -0.300    -0.099    -1.8      +0.033    not read    1,205k um2   repairs_fourth
b27    2027-01-01  469704b          groute     -0.737    -0.660    -70.8     not run   0                        repairs_fourth
r27    2027-01-01  469704b          droute     -1.268    -0.275    -55.8     not read  119 DR                   repairs_fourth
=====  ==========  ===============  =========  ========  ========  ========  ========  ==========  ===========  ========================
