Runs
====

Each row is a run that decided something. Slack is at the slow corner in ps, from placement parasitics up to the clock tree, from global-route parasitics at global route, and from the extracted SPEF after detailed routing (the flow's own timing, not the sign-off's). Cell area is the standard-cell area in um2 (macros aside).

=========== ========== ======================= ============ =============== ====== ======== ====== ========== =======================================
Date        Commit     Stage reached           WNS          TNS             Hold   Overflow DRC    Cell area  Record
=========== ========== ======================= ============ =============== ====== ======== ====== ========== =======================================
2026-12-24  2e4933a    synthesis, four ways    .            .               .      .        .      14,159.6   ``2026-12-24-trial-synthesis.rst``
2026-12-24  d693739    synthesis, three ways   .            .               .      .        .      12,403.8   ``2026-12-24-trial-synthesis.rst``
2026-12-24  64c08fc    global placement        -894.1       -1,171,602.1    .      .        .      13,418.0   ``2026-12-24-first-placement.rst``
2026-12-24  046fc33    placement with repair   -9.5         -195.5          .      .        .      14,735.5   ``2026-12-24-first-placement.rst``
2026-12-25  778bdef    placement, chains       -1.0         -2.0            .      .        .      .          ``2026-12-25-first-tree-and-route.rst``
2026-12-25  778bdef    clock tree              0.0          0.0             10.0   .        .      .          ``2026-12-25-first-tree-and-route.rst``
2026-12-25  778bdef    global route (stopped)  .            .               .      90,542   .      .          ``2026-12-25-first-tree-and-route.rst``
2026-12-25  50cc62d    placement, own channels -0.0         -0.0            .      .        .      15,758     ``2026-12-25-channel-per-way.rst``
2026-12-25  50cc62d    clock tree, SLVT        -3.1         -3.1            9.9    .        .      16,323     ``2026-12-25-channel-per-way.rst``
2026-12-25  50cc62d    global route            -350.4       .               -126.9 1,469    .      .          ``2026-12-25-channel-per-way.rst``
2026-12-25  c18d03a    placement, row gaps     -0.3         -0.3            .      .        .      15,776     ``2026-12-25-first-routed.rst``
2026-12-25  c18d03a    clock tree, no obs.     6.9          0.0             10.0   .        .      16,272     ``2026-12-25-first-routed.rst``
2026-12-25  c18d03a    global route, repaired  -30.1        -91.8           -2.8   962      .      16,529     ``2026-12-25-first-routed.rst``
2026-12-25  c18d03a    detailed route, pass 0  .            .               .      .        58,195 .          ``2026-12-25-first-routed.rst``
2026-12-25  5e9ffa2    trial trunk, unrepaired -361.9       .               .      1,167    .      16,265     ``2026-12-25-first-routed.rst``
2026-12-25  d2c2e1c    trial 0.45, unrepaired  -250.7       .               .      167      .      16,370     ``2026-12-25-first-routed.rst``
2026-12-25  a1508e2    global route, repaired  -49.0        -1,413.6        10.0   174      .      16,566     ``2026-12-25-routed.rst``
2026-12-25  a1508e2    detailed route          .            .               .      .        0      .          ``2026-12-25-routed.rst``
2026-12-25  a1508e2    timing ECO, final       -24.0        -99.6           1.8    .        0      16,566     ``2026-12-25-routed.rst``
2026-12-25  63e0fe6    clock-tree trials       .            .               .      .        .      .          ``2026-12-25-tree-trials.rst``
2026-12-25  63e0fe6    placement with repair   -119.6       -6,270.4        .      .        .      15,767     ``2026-12-25-second-routed.rst``
2026-12-25  63e0fe6    clock tree, macro bufs  -13.3        -61.3           10.0   .        .      16,267     ``2026-12-25-second-routed.rst``
2026-12-25  63e0fe6    global route, repaired  -34.2        -136.5          7.2    515      .      16,528     ``2026-12-25-second-routed.rst``
2026-12-25  63e0fe6    detailed route, stopped .            .               .      .        1,868  .          ``2026-12-25-second-routed.rst``
2026-12-26  6d5b3cb    placement, 0.40         -205.7       -20,848.0       .      .        .      15,771     ``2026-12-26-third-routed.rst``
2026-12-26  6d5b3cb    clock tree, 0.40        -121.7       -1,665.7        9.6    .        .      16,297     ``2026-12-26-third-routed.rst``
2026-12-26  6d5b3cb    GR setup repair, 0.40   -146.0       .               .      434      .      .          ``2026-12-26-third-routed.rst``
2026-12-26  2ca16b2    trial GR, 30 passes     .            .               .      0        .      .          ``2026-12-26-third-routed.rst``
2026-12-26  13a50fd    detailed route, stopped .            .               .      0        296    .          ``2026-12-26-third-routed.rst``
2026-12-26  c009482    synthesis, names        .            .               .      .        .      13,273.7   ``2026-12-26-netlist-checks.rst``
2026-12-26  c009482    placement with repair   -30.3        -103.9          .      .        .      15,739.5   ``2026-12-26-fourth-routed.rst``
2026-12-26  c009482    clock tree              9.5          0.0             9.9    .        .      16,237.5   ``2026-12-26-fourth-routed.rst``
2026-12-26  c009482    global route, repaired  -85.6        -1,227.1        6.1    699      .      16,468.5   ``2026-12-26-fourth-routed.rst``
2026-12-26  c009482    detailed route          .            .               .      0        6      .          ``2026-12-26-fourth-routed.rst``
2026-12-26  c009482    timing ECO, final       -403.1       -87,995.5       -176.3 .        6      16,468.2   ``2026-12-26-fourth-routed.rst``
2026-12-26  c009482    trial street, first GR  -159.9       .               -24.4  668      .      .          ``2026-12-26-street.rst``
2026-12-26  5e86020    placement with repair   -1.3         -1.3            .      .        .      .          ``2026-12-26-street.rst``
2026-12-26  5e86020    clock tree and repair   10.1         0.0             10.0   .        .      .          ``2026-12-26-street.rst``
2026-12-26  5e86020    global route, first     -46.0        .               -9.3   7        .      .          ``2026-12-26-street.rst``
2026-12-26  5e86020    global route, repaired  6.8          0.0             9.8    .        .      .          ``2026-12-26-street.rst``
2026-12-26  5e86020    detailed route          .            .               .      0        0      .          ``2026-12-26-fifth-routed.rst``
2026-12-26  5e86020    timing ECO, final       -2.7         -3.4            -7.5   .        0      16,712.2   ``2026-12-26-fifth-routed.rst``
2026-12-27  e128cb2    repair ECO, rerouted    -1.6         -1.6            4.0    .        0      .          ``2026-12-27-eco-route.rst``
2026-12-27  e128cb2    flavor swaps, final     0.7          0.0             4.0    .        0      16,719.0   ``2026-12-27-eco-route.rst``
2026-12-27  e3e8b34    clock tree, fall leaves 5.5          0.0             10.0   .        .      .          ``2026-12-27-falling-edge-tree.rst``
2026-12-27  e3e8b34    global route, first     -35.3        .               -16.5  6        .      .          ``2026-12-27-falling-edge-tree.rst``
2026-12-27  e3e8b34    global route, repaired  7.2          0.0             -3.8   .        .      .          ``2026-12-27-falling-edge-tree.rst``
2026-12-27  e3e8b34    detailed route          .            .               .      .        2      .          ``2026-12-27-falling-edge-tree.rst``
2026-12-27  e3e8b34    timing ECO              -17.6        -23.2           -6.0   .        .      .          ``2026-12-27-clock-wires.rst``
2026-12-27  6179628    repair ECO, clock M6-M7 -2.2         -2.2            0.7    .        0      .          ``2026-12-27-clock-wires.rst``
2026-12-27  6179628    flavor swaps, final     1.3          0.0             0.7    .        0      16,750.2   ``2026-12-27-clock-wires.rst``
2026-12-27  f43979c    views of 6179628        .            .               .      .        .      .          ``2026-12-27-views.rst``
2026-12-27  3ddc3cd    synthesis, base         .            .               .      .        .      13,293.9   ``2026-12-27-eco-synthesis.rst``
2026-12-27  f6df0fd    synthesis, ECO revision .            .               .      .        .      13,295.2   ``2026-12-27-eco-synthesis.rst``
2026-12-27  43978c1    ECO revision, trial GR  1.3          0.0             0.7    .        .      .          ``2026-12-27-eco-revision-trial.rst``
2026-12-27  c16c444    placement               1.1          0.0             .      .        .      .          ``2026-12-27-one-commit-run.rst``
2026-12-27  c16c444    clock tree              7.2          0.0             10.0   .        .      .          ``2026-12-27-one-commit-run.rst``
2026-12-27  c16c444    global route, repaired  -3.3         -3.3            9.7    0        .      .          ``2026-12-27-one-commit-run.rst``
2026-12-27  c16c444    tree trials             .            .               .      .        .      .          ``2026-12-27-one-commit-run.rst``
2026-12-28  c16c444    detailed route          .            .               .      .        1      .          ``2026-12-27-one-commit-run.rst``
2026-12-28  c16c444    flavor swaps, extracted -0.8         -0.8            -9.1   .        .      .          ``2026-12-27-one-commit-run.rst``
2026-12-28  f05a012    repair, late leaves     -9.5         -10.1           0.4    .        1      .          ``2026-12-27-one-commit-run.rst``
2026-12-28  9981482    bench, known names      .            .               .      .        .      .          ``2026-12-28-known-name-rate.rst``
2026-12-28  f6840b6    APB reset sweeps, RTL   .            .               .      .        .      .          ``2026-12-28-apb-reset-crossings.rst``
2026-12-28  1584639    tree, series buffers    4.3          0.0             10.0   .        .      .          ``2026-12-28-tree-series.rst``
2026-12-28  1584639    global route, repaired  -1.7         -1.7            -1.6   136      .      .          ``2026-12-28-tree-series.rst``
2026-12-28  b8f5e9b    placement               -2.1         -2.2            .      .        .      .          ``2026-12-28-mended-run.rst``
2026-12-28  b8f5e9b    clock tree              -8.2         -13.4           9.9    .        .      .          ``2026-12-28-mended-run.rst``
2026-12-28  b8f5e9b    global route, repaired  -31.2        -61.6           5.2    51       .      16,838     ``2026-12-28-mended-run.rst``
2026-12-28  b8f5e9b    detailed route          .            .               .      .        11     .          ``2026-12-28-mended-run.rst``
2026-12-28  b8f5e9b    flavor swaps, extracted -14.5        -25.2           -2.5   .        .      .          ``2026-12-28-mended-run.rst``
2026-12-28  6040839    repair ECO, one session -36.6        -128.9          4.4    .        461    .          ``2026-12-28-mended-run.rst``
2026-12-29  2d7b11f    repair ECO, restarted   -14.9        -18.4           6.1    .        2      .          ``2026-12-29-repair-restart.rst``
2026-12-29  5e4465f    flavor swaps, markers   -14.9        -18.4           6.1    .        0      .          ``2026-12-29-repair-restart.rst``
2026-12-29  13caf44    placement               -12.7        -12.7           .      .        .      .          ``2026-12-29-split-mends-run.rst``
2026-12-29  13caf44    clock tree              7.7          0.0             9.8    .        .      .          ``2026-12-29-split-mends-run.rst``
2026-12-29  13caf44    global route, repaired  2.3          0.0             10.0   86       .      .          ``2026-12-29-split-mends-run.rst``
2026-12-29  1f8ed3a    bench, document end     .            .               .      .        .      .          ``2026-12-29-document-end-split.rst``
2026-12-29  c239aa7    bench, event port       .            .               .      .        .      .          ``2026-12-29-event-port.rst``
2026-12-29  34c396e    global route, repaired  2.3          0.0             10.0   86       .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  34c396e    detailed route          .            .               .      .        0      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  34c396e    flavor swaps, extracted -39.5        -195.8          -8.2   .        .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  55863d4    placement               -79.5        -1,566.1        .      .        .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  55863d4    clock tree              -27.0        -27.0           10.0   .        .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  55863d4    global route, repaired  -21.5        -47.7           10.0   95       .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  9c49407    placement               -24.6        -230.0          .      .        .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  9c49407    clock tree              -0.4         -0.4            9.9    .        .      .          ``2026-12-29-second-round-layout.rst``
2026-12-29  9c49407    global route, repaired  -12.7        -12.7           10.0   130      .      .          ``2026-12-29-second-round-layout.rst``
2026-12-30  9c49407    detailed route          .            .               .      .        0      .          ``2026-12-30-final-layout.rst``
2026-12-30  9c49407    flavor swaps, extracted -21.4        -71.2           1.4    .        .      .          ``2026-12-30-final-layout.rst``
2026-12-30  9c49407    repair ECO, rerouted    -22.4        -44.2           6.4    .        0      .          ``2026-12-30-final-layout.rst``
2026-12-30  9c49407    second repair round     -8.5         -11.9           6.2    .        0      .          ``2026-12-30-final-layout.rst``
2026-12-30  7ab6013    slew ECO, final swaps   -2.6         -4.0            5.0    .        0      17,274.2   ``2026-12-30-final-layout.rst``
2026-12-30  f1c249c    empty build to final    0.9          0.0             5.0    .        0      17,274.2   ``2026-12-30-final-layout.rst``
2026-12-30  cd25026    global route            9.3          .               10.0   70       .      .          ``2026-12-30-restore-holes.rst``
2026-12-30  cd25026    repair ECO route        -35.4        -57.3           6.0    .        3      .          ``2026-12-30-restore-holes.rst``
2026-12-31  cd25026    detailed route          .            .               .      .        3      .          ``2026-12-31-mirrored-cell.rst``
2026-12-31  cd25026    ECO, flavor swaps       -26.8        -57.4           2.5    .        .      .          ``2026-12-31-mirrored-cell.rst``
2026-12-31  7195d29    global route            -19.3        -50.4           9.0    .        .      .          ``2026-12-31-resend-holes.rst``
2026-12-31  7195d29    ECO, flavor swaps       -47.2        -235.4          -9.1   .        0      .          ``2026-12-31-resend-holes.rst``
2026-12-31  7195d29    repair ECO route        -28.0        -85.4           6.0    .        0      .          ``2026-12-31-resend-holes.rst``
2026-12-31  7195d29    second repair round     -15.0        -26.0           6.0    .        0      .          ``2026-12-31-resend-holes.rst``
2026-12-31  ec0f12a    slew ECO, long wires    -0.5         -0.5            6.0    .        0      .          ``2026-12-31-resend-holes.rst``
2026-12-31  ec0f12a    final                   2.3          0.0             6.0    .        0      17,681.7   ``2026-12-31-resend-holes.rst``
=========== ========== ======================= ============ =============== ====== ======== ====== ========== =======================================

A dot means the stage did not measure the figure. Overflow at global route is after the repairs' incremental routes, except for a1508e2, 63e0fe6, 6d5b3cb, c009482, c16c444, 1584639, b8f5e9b, 13caf44, 34c396e, 55863d4, 9c49407 and cd25026, whose incremental routes wrote no congestion report, where it is the first route's (for 2ca16b2 and the detailed-route row of c009482, the routing stage's own global route); DRC is the detailed router's violation count. Trial rows are one global route after the tree, before the stage's repair, on the run of c18d03a's placement (``trial 0.45``: placed again at density 0.45).
