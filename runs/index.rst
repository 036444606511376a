Runs
====

One line for each run that decided something, newest last. Slack is at SS (setup) and FF (hold) with 5%
derates and 30 ps and 8 ps of uncertainty, ideal clocks and placement parasitics unless the record says
otherwise. Overflow is from a trial global route of the placed database (GR) where one was run, or from the flow's global
route. DRC counts are the detailed router's own. A hold figure marked (m) is the flow's repair figure against its 10 ps
margin, so the slack against zero is 10 ps better. The first top runs rest on a provisional slice abstract, the
later ones on the views of the clocked slice.

=============================== ============== ========= ========== ========= ======== =============== ========== ===============================
Run                             Stage          WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC             Area (um2) Record
=============================== ============== ========= ========== ========= ======== =============== ========== ===============================
slice, first RTL, plan outline  placed         +72.2     0          n/a       n/a      n/a             5,281      ``acu_slice_outline.rst``
slice, depth 8                  placed         +14.5     0          -11.9     n/a      n/a             6,409      ``acu_slice_outline.rst``
slice, depth 14                 placed         -19.5     -330.9     -11.9     n/a      n/a             not kept   ``acu_slice_place_depth14.rst``
slice, depth 14, tag-mode fix   placed         +6.9      0          -12.0     n/a      n/a             7,109      ``acu_slice_place_depth14.rst``
top, provisional slice abstract placed         -391.7    -9,802     -25.6     n/a      n/a             see record ``acu_top_first_place.rst``
top, scan ports bounded         placed         -372.4    -2,366     -25.6     n/a      n/a             see record ``acu_top_first_place.rst``
top, buffers at pins, host fix  placed         -161.8    -705       -25.6     0 (GR)   n/a             see record ``acu_top_first_place.rst``
top, unit regions               global         n/a       n/a        n/a       n/a      n/a             n/a        ``acu_top_regions.rst``
slice, clock tree, BUFx2 hold   cts            not met   n/a        -38.5     n/a      n/a             n/a        ``acu_slice_cts.rst``
slice, clock tree, HB cells     cts            +1.0      0          +10.0     n/a      n/a             7,432      ``acu_slice_cts.rst``
slice, platform layer capacity  global route   n/a       n/a        n/a       841      n/a             n/a        ``acu_slice_route.rst``
slice, clocks on M4 to M6       global route   -19.5     -315.9     -543      0        n/a             not kept   ``acu_slice_route.rst``
slice, clocks from M2           detailed route +1.0 (GR) 0 (GR)     repaired  0        86 (round 7)    8,031      ``acu_slice_route.rst``
slice, routed at 8 threads      routed, GDS    -40.7     -692.5     -0.1      0        0               8,031      ``acu_slice_route.rst``
slice, first sign-off run       sign-off run   -40.7     -692.5     +0.4      0        0 (deck)        8,031      ``acu_slice_signoff.rst``
slice, ECO on routed database   ECO, routed    -199.1    -3,474.8   -4.7      0        0               see record ``acu_slice_eco.rst``
top, own ready synchronizers    placed         -114.0    -130.5     -3.2      0 (GR)   n/a             see record ``acu_top_place_6.rst``
top, same, clock tree           cts            -158.3    -59,163    -177      n/a      n/a             see record ``acu_top_place_6.rst``
top, arbiters moved             cts, no repair -462.3    -68,958    n/a       n/a      n/a             n/a        ``acu_top_place_6.rst``
top, station groups moved       cts, no repair -637.4    -1,124,365 -219.4    n/a      n/a             n/a        ``acu_top_place_6.rst``
top, regions, no repair         placed         -272.9    -38,663    -4.1      3,505 GR n/a             not kept   ``acu_top_place_7.rst``
top, regions, setup repair      placed         -46.7     -4,601     -3.8      0 (GR)   n/a             see record ``acu_top_place_7.rst``
top, slices' own clock branch   cts, no repair -534.0    -139,361   -387.7    n/a      n/a             not kept   ``acu_top_place_7.rst``
top, regions, flow's tree       cts, no repair -361.8    -127,001   -233.3    n/a      n/a             n/a        ``acu_top_place_7.rst``
top, trunk, free regs no tree   cts, no repair -262.2    -97,421    -130.9    n/a      n/a             n/a        ``acu_top_cts.rst``
top, own trunk, column trees    cts, no repair -200.6    -38,808    -125.5    n/a      n/a             n/a        ``acu_top_cts.rst``
top, column trees, repair       cts, stopped   -155.7    -45,349    n/a       n/a      n/a             n/a        ``acu_top_cts.rst``
slice, 2nd layout, leaf moves   global route   -0.9      -1.3       repaired  0        n/a             8,081      ``acu_slice_route.rst``
slice, 2nd layout, routed       routed, GDS    -45.3     -2,149.6   +0.3      0        0               8,081      ``acu_slice_route.rst``
slice, 2nd layout, sign-off     sign-off run   -45.3     -2,149.6   +0.8      0        0 (deck)        8,081      ``acu_slice_signoff.rst``
top, current RTL                placed         -55.6     -496.3     n/a       n/a      n/a             see record ``acu_top_route.rst``
top, current RTL, trunk         cts, capped    -147.3    -19,942    +10.0     n/a      n/a             see record ``acu_top_route.rst``
top, GR trial (scratch)         global route   -3,063.9  -568,894   n/a       0        n/a             n/a        ``acu_top_route.rst``
top, GR trial, resist.-aware    global route   -95.0     -15,969    n/a       0        n/a             n/a        ``acu_top_route.rst``
top, GR 95% M4-M7, res.-aware   global route   -7.2      -44.0      +10.0     0        n/a             see record ``acu_top_route.rst``
slice, ECO by Vt swaps (eco)    ECO, sign-off  +1.1      0          +0.8      0        0               8,081      ``acu_slice_eco.rst``
top, detailed route, 12 threads route, stopped n/a       n/a        n/a       0        5,809 (round 6) see record ``acu_top_route.rst``
top, three-round route          sign-off run   -281.2    -121,100   -79.5 sh. 0        26,899          see record ``acu_top_signoff.rst``
top, three-round route, full    sign-off run   -281.2    -121,100   -79.5 sc. 0        26,899          see record ``acu_top_signoff.rst``
top, 166-row strip              placed         -6.3      -31.7      -2.0      0 (GR)   n/a             see record ``acu_top_route.rst``
top, 166-row strip              global route   n/a       n/a        +10.0     0        n/a             see record ``acu_top_route.rst``
top, 166-row strip, 12 threads  routed, GDS    n/a       n/a        n/a       0        0 (round 46)    see record ``acu_top_route.rst``
top, 166-row strip, flat        flat timing    -178.0    -53,045    -27.8     0        0               see record ``acu_top_signoff.rst``
top, converged route, full      sign-off run   -135.3    -95,500    -6.8 sc.  0        0 (deck)        see record ``acu_top_signoff.rst``
top, ECO by Vt swaps (eco)      ECO, sign-off  -78.7     -46,763    +6.3      0        0 (router)      see record ``acu_top_eco.rst``
top, ECO layout, flat           flat timing    -59.7     -6,932     -18.2     0        0 (router)      see record ``acu_top_eco.rst``
top, ECO layout, flat budgets   flat figures   n/a       n/a        n/a       n/a      n/a             n/a        ``acu_slice_budgets.rst``
top, ECO layout, bus plan flat  flat timing    -96.6     n/a        -6.2      0        0 (router)      n/a        Bus plan, figures
top, clock balance to mean      cts, trial     -89.0     -1,533     -36.4     n/a      n/a             see record ``acu_top_clock_trial.rst``
top, ECO layout, new grid       IR check only  n/a       n/a        n/a       n/a      n/a             n/a        ``acu_top_grid.rst``
slice, 3rd layout, both bufs    global route   -42.4     n/a        n/a       0        n/a             not kept   ``acu_slice_layout3.rst``
slice, 3rd layout               global route   -30.6     -811.3     -18.9     0        n/a             8,204      ``acu_slice_layout3.rst``
slice, 3rd layout, DRT          route, round 0 n/a       n/a        n/a       0        16,825 (rd 0)   8,204      ``acu_slice_layout3.rst``
top, balance, late derate       cts, trial     -91.3     -2,644     -37.6     n/a      n/a             see record ``acu_top_clock_trial.rst``
slice, 4th, scan order          global route   -3.3      -6.9       -50.2 (m) 0        n/a             7,867      ``acu_slice_layout4.rst``
slice, 6th, clock buffers moved global route   +0.1      0          -91.7 (m) 0        n/a             7,910      ``acu_slice_layout4.rst``
slice, 7th, early feedthrough   global route   -24.3     -213.2     -7.7 (m)  0        n/a             7,905      ``acu_slice_layout4.rst``
slice, 8th, request stage later global route   -26.2     -3,542     -14.0 (m) 0        n/a             7,950      ``acu_slice_layout4.rst``
top, grid on floorplan, deck    floorplan      n/a       n/a        n/a       n/a      2 via rules     n/a        ``acu_top_grid.rst``
top, scan order, trial 3        cts, trial     -94.0     n/a        +7.6      n/a      n/a             see record ``acu_top_clock_trial.rst``
top, scan order, trial 3        global route   +0.2      0          +10.0     0        n/a             see record ``acu_top_clock_trial.rst``
slice, 7th, DRT without rule    route, rd 2    n/a       n/a        n/a       0        3,438 (rd 2)    n/a        ``acu_slice_layout10.rst``
slice, 9th, reference fixed     global route   -42.0     -1,828     -8.6 (m)  0        n/a             7,930      ``acu_slice_layout10.rst``
slice, 10th, registers placed   global route   -31.9     -2,704     -4.1 (m)  0        n/a             7,941      ``acu_slice_layout10.rst``
slice, 10th, 45 min route       routed         -33.4     -1,692     -7.2      0        0 (round 7)     7,941      ``acu_slice_layout10.rst``
slice, 10th, ECO (Vt swaps)     ECO            -7.3      -52.3      -4.4      0        0               7,941      ``acu_slice_layout10.rst``
slice, 10th, ECO, clocks        sign-off check n/a       n/a        n/a       n/a      n/a             7,941      ``acu_slice_layout10.rst``
slice, 11th, LVT hold cells     global route   -39.2     -1,260     -12.5 (m) 0        n/a             7,960      ``acu_slice_layout10.rst``
slice, 12th, balanced tree      global route   -40.3     -2,576     -11.8 (m) 0        n/a             8,032      ``acu_slice_layout10.rst``
top, trial 4, 12th slice views  cts, trial     -110.0    n/a        +10.0 (m) n/a      n/a             see record ``acu_top_clock_trial.rst``
top, trial 4, 12th slice views  global route   +1.1      0          +10.0 (m) 0        n/a             see record ``acu_top_clock_trial.rst``
top, trial 4, 12th slice views  routed         n/a       n/a        n/a       0        0 (round 8)     122,400    ``acu_top_route4.rst``
top, trial 4, Vt ECO            sign-off check -43.9     -798       +6.5      0        0               122,400    ``acu_top_route4.rst``
top, trial 4, flat with 12th    flat timing    -44.0     -844       -0.5      n/a      n/a             n/a        ``acu_top_route4.rst``
slice, 12th tree, new GRT step  global route   -22.6     n/a        -46.1     0        n/a             n/a        ``acu_slice_layout13.rst``
slice, 13th, delay cells free   global route   -20.6     n/a        -45.9     0        n/a             n/a        ``acu_slice_layout13.rst``
slice, 13th, buffers only       global route   -31.2     n/a        -5.9      0        n/a             n/a        ``acu_slice_layout13.rst``
slice, 13th, 38 min route       routed         n/a       n/a        n/a       0        0 (round 9)     8,049      ``acu_slice_layout13.rst``
slice, 13th, ECO (Vt swaps)     ECO readout    -18.3     -223       -5.5      0        0               8,049      ``acu_slice_layout13.rst``
slice, 14th, hold buffers tree  global route   n/a       n/a        n/a       >0 (17)  n/a             n/a        ``acu_slice_layout14.rst``
slice, 14th, inputs last        global route   -28.6     n/a        -13.2     0        n/a             7,953      ``acu_slice_layout14.rst``
slice, 14th, 35 min route       routed         n/a       n/a        n/a       0        0 (round 4)     8,080      ``acu_slice_layout14.rst``
slice, 14th, ECO round 1        ECO readout    -5.1      -15.0      -8.4      0        0               8,080      ``acu_slice_layout14.rst``
slice, 14th, ECO round 2        ECO readout    -2.9      -4.3       -6.7      0        0               8,080      ``acu_slice_layout14.rst``
slice, 14th, buffer ECO         ECO route      n/a       n/a        n/a       0        66 (stopped)    n/a        ``acu_slice_layout14.rst``
top, stations in, density 0.60  global place   n/a       n/a        n/a       n/a      n/a             n/a        ``acu_top_route5.rst``
top, stations in, density 0.58  global route   +0.6      n/a        +10.0 (m) 0        n/a             see record ``acu_top_route5.rst``
top, stations in, routed        routed         -114.6    -18,410    +4.4      0        0 (round 40)    see record ``acu_top_route5.rst``
top, stations in, flat, 14th    flat timing    -114.7    -18,383    -1.1      n/a      n/a             n/a        ``acu_top_route5.rst``
top, counting fix, 14th views   global route   +0.6      n/a        +10.0 (m) 0        n/a             see record ``acu_top_route6.rst``
top, counting fix, routed       routed         n/a       n/a        n/a       0        0 (round 27)    122,769    ``acu_top_route6.rst``
top, counting fix, rebuilt      ECO session    -111.1    -11,099    +3.2      0        0 (round 27)    122,769    ``acu_top_route6.rst``
top, counting fix, Vt ECO       ECO readout    +5.2      0          +7.1      0        0               122,769    ``acu_top_route6.rst``
top, counting fix, flat, 14th   flat timing    +5.5      0          -3.2      n/a      n/a             n/a        ``acu_top_route6.rst``
slice, 14th, whole sign-off     sign-off run   -2.9      -4.3       -6.7      0        0               8,080      ``acu_top_route6.rst``
top, counting fix, sign-off     sign-off run   +5.2      0          +7.1      0        0               122,769    ``acu_top_route6.rst``
=============================== ============== ========= ========== ========= ======== =============== ========== ===============================

Areas are the placed cells with the SRAMs, as the flow reports them ("Design area").
