=============
Run table
=============

Every run that decided something is listed below, failed ones too. Slack
is in ps at SS (setup) and FF (hold) with 5% OCV and the mode's
uncertainty, cell area in um^2 without taps or fill. "Stage" is the last
checkpoint reached. Records of the runs that changed the design or the
flow are in the files named in the last column.

Tile (``mxu_tile``)
===================

The tile runs are listed in the order they were made.

====  =======  ========  ==========================================  ======  =====  =======  ========  ===  =========  =====================
Run   RTL      Stage     Change                                      WNS     TNS    Hold FF  Overflow  DRC  Cell area  Record
====  =======  ========  ==========================================  ======  =====  =======  ========  ===  =========  =====================
t0    17f33ed  placed    first placement, repair margin 10 ps        +10.0   0      +14.0    --        --   2258       tile_stage_split.rst
t1    552fa1f  routed    full flow, 15% growth allowance             +26.0   0      +9.9     0         0    2151       tile_stage_split.rst
t2    552fa1f  routed    6% growth allowance, post-tree margin 40    +49.7   0      +11.4    0         0    2172       tile_stage_split.rst
t3    552fa1f  routed    post-tree margin 55 ps                      +65.9   0      +10.3    0         0    2178       tile_stage_split.rst
t4    c1650d4  routed    mul stage ends after the first 4:2 level    +65.9   0      +12.4    0         0    1879       tile_stage_split.rst
t5    e2cb977  routed    buffers on the scan ports                   +62.1   0      +12.5    0         0    1879       tile_signoff.rst
t6    e780856  routed    rebuilt by make in a fresh clone            +65.4   0      +13.5    0         0    1879       tile_signoff.rst
t7    61adfa3  routed    budget 280 ps, dot add split tree/acc       +59.0   0      --       --        --   --         top_broadcast.rst
t8    788e835  routed    Booth -0 as +0, signed off (SIGNOFF PASS)   +68.5   0      +13.9    0         0    1868       mxu_tile_signoff_t8.txt
t8    788e835  views     Liberty views over a transition grid        +68.5   0      +13.9    0         0    1868       tile_model.rst
t9    788e835  placed    operand budget 400/0 ps, previous cut       +8.0    0      -2.3     --        --   1908       tile_cut.rst
t9a   3f691a2  placed    mul ends after product compression          +10.8   0      -2.5     --        --   1948       tile_cut.rst
t9b   --       placed    mul ends after the 4:2's first full adder   +7.6    0      -2.3     --        --   1947       tile_cut.rst
t10   3f691a2  routed    cut A, views over a transition grid         +64.0   0      +9.3     0         0    2022       top_e11_e15.rst
t10   3f691a2  signoff   sign-off of t10 (SIGNOFF PASS, 27 checks)   +67.5   0      +12.2    --        0    2022       mxu_tile_signoff_t10.txt
t10   3f691a2  signoff   rebuilt, signed off in e18 (PASS, 27)       +67.5   0      +12.2    --        0    2022       top_e18.rst
t10   3f691a2  signoff   signed off again in e20 (PASS, 27)          +67.5   0      +12.2    --        0    2022       top_e19_e20.rst
t10   3f691a2  signoff   rebuilt, signed off in e21 (PASS, 27)       +67.5   0      +12.2    --        0    2022       top_e21.rst
t10   3f691a2  release   release run in e21 (PASS, 28)               +67.5   0      +12.2    --        0    2022       mxu_tile_release_t10.txt
t10   3f691a2  signoff   rebuilt in e22, second sign-off (PASS, 27)  +67.5   0      +12.2    --        0    2022       top_e22.rst
====  =======  ========  ==========================================  ======  =====  =======  ========  ===  =========  =====================

Engine (``serow_mxu``)
======================

The engine runs are listed in the order they were made.

====  =======  ========  ==========================================  ======  ========  =======  ========  ===  =========  =====================
Run   RTL      Stage     Change                                      WNS     TNS       Hold FF  Overflow  DRC  Cell area  Record
====  =======  ========  ==========================================  ======  ========  =======  ========  ===  =========  =====================
e0    b5faaef  placed    first placement on the provisional tile     -0.0    -0.0      -0.0     --        --   90878      top_place.rst
e1    2ea4cbe  placed    clones per tile, buffered port nets         -9.7    -9.7      -8.7     --        --   65076      top_place.rst
e2    1c1a576  cts       scripted H-tree, tree builder below taps    -195.2  -14222.8  -322.1   --        --   67297      top_clock.rst
e3    7fbe128  cts       gates fed beside their taps, delay pads     -72.7   -651.8    -64.4    --        --   66844      top_clock.rst
e4    9b2278b  grt       global route, detailed route not finished   -113.8  -8687.9   -114.5   9883      --   66845      top_route.rst
e5    ec23253  grt       3-row via stacks, M6/M7 reserve, fan-out    -517.2  -48511.8  -273.1   428       --   67044      top_route.rst
e6    0a1397f  routed    taller south band, repeated early feeds     -315.9  -52419.1  -94.1    97        0    67069      top_route.rst
e7    788e835  routed    strip registers, copies per tile pair       -129.9  -4177.2   -80.0    --        0    61769      top_broadcast.rst
e8    788e835  routed    resistance-aware route, repeaters kept      -94.4   -4092.5   -45.9    60        0    61771      top_broadcast.rst
e8    788e835  eco       strip clock pads out, hold and setup ECO    -34.9   -38.2     -67.5    --        78   61919      serow_mxu_signoff_e8.txt
e8b   788e835  eco       ECO rerun, incremental route from start     -34.2   -38.3     -67.2    --        --   61919      top_broadcast.rst
e9    788e835  grt       grid, split clock nets, channel repeaters   -83.8   -2474.2   -47.1    210       --   61911      top_e9.rst
e9    788e835  routed    full route after grt repair                 -101.0  -11500.4  -63.1    --        0    61911      top_e9.rst
e9    788e835  eco       pads trimmed to port-skew limit, merged     -2.6    -2.6      -0.7     --        382  62027      top_e9.rst
e9    788e835  signoff   sign-off of e9 (SIGNOFF FAIL, 24 passed)    -2.6    -2.6      +2.1     --        0    62027      serow_mxu_signoff_e9.txt
e10   788e835  fix       first fix stage: 141 strip nets rerouted    -76.8   -238.3    -4.2     --        0    62045      top_e10.rst
e10   788e835  fix       in-place inverter resizes, no reroute       +11.1   0         -2.8     --        0    62033      top_e10.rst
e10   788e835  hold      155 hold buffers on 5_fix's extraction      +9.5    0         +2.0     --        0    62044      top_e10.rst
e10   788e835  trim      port-register leaf swapped to SLVT          +9.5    0         +2.0     --        --   62044      top_e10.rst
e10   788e835  signoff   sign-off of e10 (SIGNOFF PASS, 29 checks)   +10.4   0         +3.9     --        0    62044      serow_mxu_signoff_e10.txt
e10   788e835  release   signoff --release (SIGNOFF PASS, 30)        +10.4   0         +3.9     --        0    62044      serow_mxu_release_e10.txt
e11a  788e835  placed    repeaters behind clone code's (dropped)     +8.2    0         -5.3     --        --   60961      top_e11_e15.rst
e11b  788e835  placed    repeater a channel, scan-enable tree        +10.8   0         -5.3     --        --   60509      top_e11_e15.rst
e11b  788e835  cts       strips 33 ps before the flat mean           +10.2   0         +1.6     --        --   61930      top_e11_e15.rst
e11b  788e835  grt       global route and repair (5_2_grt)           -94.1   -3479.5   -85.1    53        --   61965      top_e11_e15.rst
e11c  788e835  cts       target from the tiles' arrival (reverted)   --      --        --       --        --   --         top_e11_e15.rst
e12   3f691a2  placed    tile t10 (cut), BUFx6f channel repeaters    -3.2    -3.2      -38.5    --        --   66707      top_e11_e15.rst
e12   3f691a2  cts       strips 36 ps before the flat mean           +4.4    0         +4.4     --        --   67988      top_e11_e15.rst
e12   3f691a2  grt       global route and repair (5_2_grt)           -58.3   -483.5    -42.0    36        --   68035      top_e11_e15.rst
e13   3f691a2  cts       strip feeds through the channels            +3.5    0         +1.9     --        --   67982      top_e11_e15.rst
e13   3f691a2  grt       global route before repair (5_1_grt)        -111.4  -7384.2   -24.2    18        --   67982      top_e11_e15.rst
e14   3f691a2  cts       free-sink trees fed from the trunk          +7.5    0         +2.2     --        --   68015      top_e11_e15.rst
e14   3f691a2  grt       global route before repair (5_1_grt)        -109.0  -7657.5   -57.8    27        --   68015      top_e11_e15.rst
e15   3f691a2  cts       e13's flow by make (f6a6ec9)                +3.5    0         +2.2     --        --   67981      top_e11_e15.rst
e15   3f691a2  grt       global route and repair (5_2_grt)           -61.4   -233.9    -63.0    31        --   68027      top_e11_e15.rst
e15   3f691a2  routed    detailed route, 0 violations                -89.2   -470.1    -29.1    --        0    68027      top_e11_e15.rst
e15   3f691a2  eco       ECO stage, run again alone after OOM        -9.8    -129.0    -2.9     --        0    68221      top_e11_e15.rst
e15   3f691a2  fix       stopped: 77 slew misses, worst 621 ps       --      --        --       --        --   --         top_e11_e15.rst
e16   3f691a2  placed    12 um channels, 14 um strip (e04bd38)       -42.1   -317.9    -38.0    --        --   66715      top_e16.rst
e16   3f691a2  cts       tree stage, clean make signoff              +2.2    0         +4.7     --        --   67990      top_e16.rst
e16   3f691a2  grt       global route and repair (5_2_grt)           -52.4   -199.8    -35.0    30        --   68036      top_e16.rst
e16   3f691a2  routed    detailed route, 0 violations                -36.3   -125.5    -36.4    --        0    68036      top_e16.rst
e16   3f691a2  eco       ECO stage                                   +0.1    0         +3.1     --        --   68140      top_e16.rst
e16   3f691a2  fix       24 slew misses left, worst 487 ps           -21.4   -319.9    -30.5    --        --   68138      top_e16.rst
e16   3f691a2  hold      118 buffers; stopped in its second route    --      --        +5.0     --        --   --         top_e16.rst
e17   3f691a2  grt       no M6/M7 reserve (2efa803), e16 tree        -43.7   -552.4    -17.5    0         --   67990      top_e16.rst
e17   3f691a2  grt       global route and repair (5_2_grt)           -1.6    -1.9      -19.8    0         --   68004      top_e16.rst
e17   3f691a2  routed    detailed route, 10 slew misses (337 ps)     -30.3   -553.4    -19.5    --        0    68004      top_e16.rst
e18   3f691a2  cts       make signoff of 8bacfe5, empty build        +2.2    0         +4.7     --        --   67990      top_e18.rst
e18   3f691a2  grt       global route and repair (5_2_grt)           -1.6    -1.9      -19.8    0         --   68004      top_e18.rst
e18   3f691a2  routed    detailed route, 0 violations (as e17)       -30.3   -553.4    -19.5    --        0    68004      top_e18.rst
e18   3f691a2  eco       983 cells; route left 497 violations        +6.2    0         +2.1     --        497  68075      top_e18.rst
e18   3f691a2  fix       11 in-place resizes; 0 slew misses left     +14.1   0         -14.7    --        0    68079      top_e18.rst
e18   3f691a2  hold      311 hold buffers, route clean               +11.6   0         +1.7     --        0    68102      top_e18.rst
e18   3f691a2  trim      one port-register leaf to SLVT              +11.6   0         +1.7     --        --   68102      top_e18.rst
e18   3f691a2  signoff   SIGNOFF FAIL: clocks (port skew, TT slew)   +11.6   0         +0.3     --        0    68102      serow_mxu_signoff_e18.txt
e19   3f691a2  hold      clock corrections (97ef012), e18 build      +11.5   0         -5.5     --        0    68100      top_e19_e20.rst
e20   3f691a2  trim      hold round (eff33ad): 89 buffers, routed    +11.5   0         +3.0     --        0    68107      top_e19_e20.rst
e20   3f691a2  signoff   FAIL only on 2 stale pending rows; goals    +11.5   0         +1.9     --        0    68107      serow_mxu_signoff_e20.txt
e21   3f691a2  cts       make signoff of 50aa116, empty build        -4.5    -4.5      +4.8     --        --   67988      top_e21.rst
e21   3f691a2  grt       global route and repair (5_2_grt)           -1.2    -1.9      -25.5    2         --   68001      top_e21.rst
e21   3f691a2  routed    detailed route, 0 violations                -0.7    -0.7      -33.0    --        0    68001      top_e21.rst
e21   3f691a2  eco       1,997 cells; route left 195 violations      +8.7    0         -11.4    --        195  68147      top_e21.rst
e21   3f691a2  fix       stopped on RSZ-0074; rerun of 0dd3df6       +12.6   0         +5.0     --        0    68153      top_e21.rst
e21   3f691a2  hold      5 strip pads, 71 hold buffers               +12.6   0         +4.6     --        0    68158      top_e21.rst
e21   3f691a2  trim      slew repair (bc178ef): one INVx8, routed    +12.7   0         +4.6     --        0    68158      top_e21.rst
e21   3f691a2  release   stopped: shift setup -66.4 ps from rst_n    +12.7   0         +4.6     --        --   68158      top_e21.rst
e21   3f691a2  trim      reset path to SLVT (05753d9), 7 cells       +12.7   0         +4.6     --        0    68158      top_e21.rst
e21   3f691a2  signoff   OPEN: 28 passed, goals (die area) open      +12.7   0         +4.4     --        0    68158      serow_mxu_signoff_e21.txt
e22   517d834  cts       make signoff of 517d834, empty build        +3.8    0         +4.4     --        --   68616      top_e22.rst
e22   517d834  routed    detailed route, 0 violations                -14.5   -104.5    -34.2    --        0    68630      top_e22.rst
e22   517d834  eco       867 cells; route left 781 violations        +4.4    0         +0.9     --        781  68693      top_e22.rst
e22   517d834  fix       53 Vt swaps, 16 resizes; route left 402     +3.2    0         +4.1     --        402  68698      top_e22.rst
e22   517d834  hold      8 strip pads, 231 hold buffers              +3.2    0         +4.8     --        0    68714      top_e22.rst
e22   517d834  trim      2 leaves, 7 reset cells, 1 INVx8            +3.2    0         +4.8     --        0    68714      top_e22.rst
e22   517d834  signoff   FAIL: slew 325.1, hold -1.3, skew 59.7      +3.2    0         -1.3     --        0    68714      top_e22.rst
e23   517d834  trim      5 splits up, 7 pads, 84 hold (be942f1)      +3.2    0         -13.4    --        0    68721      top_e23.rst
e23   517d834  sign      3 clock Vt swaps, 14 hold (65080b6)         +3.2    0         +5.1     --        0    68722      top_e23.rst
e23   517d834  signoff   FAIL only on 3 e22 pending rows; goals      +3.2    0         +4.0     --        0    68722      top_e23.rst
e23   517d834  signoff   OPEN: 28 passed, goals (die area) open      +3.2    0         +4.0     --        0    68722      serow_mxu_signoff_e23.txt
e23   517d834  release   FAIL: die area, recorded figures (1.0's)    +3.2    0         +4.0     --        0    68722      serow_mxu_release_e23.txt
====  =======  ========  ==========================================  ======  ========  =======  ========  ===  =========  =====================

Rows e7 and e8 "routed" are the flow's report on the detailed route's
extraction; row e8 "eco" is its sign-off (setup in func at SS, hold in
shift at SS, 520 nets left open by the ECO). e7's global-route overflow was
not kept: its log was overwritten by e8's. t7's hold, area and checks were
not kept; its row gives the flow's mul slack.
Runs t9 to t9b are placements with the operand budget of commit 75fb573;
their rows are the flow's 4_place_func report (hold at FF before the
clock tree stage, which repairs hold). t9b's RTL was built in the
worktree and not committed: 3f691a2 with the mul stage ending after the
first full adder of the moved 4:2 level.
Run e9's rows are the flow's own reports (RTL 788e835, flow 1b66ae8);
its "eco" row's DRC column counts the router's violations left after the
ECO stage's route; its "signoff" row is sign-off's (setup in func at SS,
hold at FF, deck DRC markers), recorded in top_e9.rst.
Run e10's rows (flow ccd6911 on e9's ECO database) are the flow's own
reports of the fix, hold and trim stages; the first "fix" row is the
first version of the fix stage (commit 8c61a94), replaced before the run
went on; the "signoff" row is sign-off's (setup in func at SS, hold at FF,
deck DRC markers), recorded in top_e10.rst; its "release" row is
``signoff run --release`` on the same database (figures as sign-off's).
The tile's release run on t8's database (SIGNOFF PASS, 28 checks) is in
mxu_tile_release_t8.txt; two earlier release attempts of both levels
stopped on a full disk and on memory (top_e10.rst, section 9). The tile's
"views" row wrote only new Liberty views of t8's database, so its figures
are t8's.
Runs e11a to e14 are the flow's own reports (flows named in
top_e11_e15.rst, section 1); none was detail-routed to the end. e11a's
placement gave seven stages to the far tile and was dropped; e11c's slack
after its tree stage was not kept, and its clock figures are in the
record. Their
"grt" rows with 5_2_grt include the stage's repair, those with 5_1_grt are
the first global route before it, and the overflow is that route's total.
Runs e13 and e14 ran the tree and global-route scripts by hand in a
second checkout on e12's placement; e15 is ``make top`` on the same
placement, whose stage inputs had not changed. Run t10 is the tile that e12 to e14
use; its figures are the flow's final report.
Runs e19 and e20 are ``make signoff`` of 97ef012 and eff33ad in a second
checkout whose build folder was e18's, so make started at the hold stage
(e19) and at the trim stage (e20) and reused every earlier stage of e18;
neither is a clean build. e19 was stopped after its views stage, before
sign-off, on its hold miss at FF; its row is the hold stage's report on
its own extraction. e20's "trim" row is that stage's report after its
hold round and route; its "signoff" row is sign-off's (setup in func at
SS, hold at FF). Both runs are recorded in top_e19_e20.rst.
Run e21 is ``make signoff`` of 50aa116 from an empty build folder, with
the fix stage built again at 0dd3df6 (after it stopped on RSZ-0074) and
the trim stage at bc178ef and 05753d9, each time by make from the stage
that changed (top_e21.rst, section 1). Its rows are the flow's own
reports; the "release" row is the release run of the second trim build,
stopped after its ``slack`` check failed (figures of the flow's report,
the miss is sign-off's), and the last "trim" row is the database that
the sign-off below it judges.
