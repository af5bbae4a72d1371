=====================================
Smeltworks-SRCH runs
=====================================

1. Table of runs
================

Each row is one run of the flow or the bench that decided something. Slack is
at the slow corner in the func mode, in ns. Overflow counts global-route cells
over capacity. Area is standard-cell area in um2. A dash marks a figure that
the stage does not give. A DRC figure with * counts the router's violations.

====  ==========  =============  ======  =======  ======  ========  ====  =========  =============================
Run   Level       Stage reached  WNS     TNS      Hold    Overflow  DRC   Area       Record
====  ==========  =============  ======  =======  ======  ========  ====  =========  =============================
r01   srch_slice  synthesis      --      --       --      --        --    --         r01_lanes.rst
r02   srch_slice  global route   -0.18   -0.67    -0.55   140       --    501,800    r02_slice_channel.rst
r03   srch_top    bench          --      --       --      --        --    --         r03_bench_reset.rst
r04   srch_slice  global route   -2.15   --       --      890       --    422,700    r04_slice_reset.rst
r05   srch_top    floorplan      --      --       --      --        --    --         r05_top_grid.rst
r06   srch_slice  global route   -0.16   0        -0.50   0         --    422,040    r06_slice_channel_fix.rst
r07   srch_top    placement      +0.19   0        -0.27   --        --    790,520    r07_top_place.rst
r08   srch_slice  sign-off       -2.506  --       +0.031  0         0     478,316    r08_slice_signoff.rst
r09   srch_top    clock tree     -2.559  -62.36   -3.110  --        --    --         r09_top_cts.rst
r10   srch_slice  sign-off       +0.248  0        +0.043  0         0     482,910    r10_slice_resignoff.rst
r11   srch_slice  sign-off       -0.169  -16.76   -0.049  0         0     485,938    r11_slice_rerun.rst
r12   srch_top    clock tree     -1.068  -148.07  +0.060  --        --    982,603    r12_top_tree.rst
r13   srch_top    global route   --      --       --      stopped   --    --         r13_top_groute.rst
r14   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r14_top_floorplan.rst
r14   srch_top    global route   -0.79   --       -0.049  39        --    1,042,491  r14_top_floorplan.rst
r15   srch_top    detail route   --      --       --      --        77 *  --         r15_top_route.rst
r15a  srch_top    sign-off       -4.841  -238.3   -0.065  --        131   1,044,461  r15_top_route.rst
r16   srch_top    global route   --      --       --      198       --    --         r16_top_spine.rst
r17   srch_top    global route   -5.472  -151.9   -0.434  19        --    --         r16_top_spine.rst
r18   srch_top    global route   -0.317  -0.78    +0.034  12        --    --         r16_top_spine.rst
r18   srch_top    sign-off       -1.412  -15.98   +0.048  --        4     1,056,260  r16_top_spine.rst
r18b  srch_top    ECO, finish    -0.490  -1.99    +0.043  --        --    --         r16_top_spine.rst
r20   srch_top    global route   -0.397  -0.71    +0.014  14        --    --         r20_top_edge.rst
r20   srch_top    detail route   --      --       --      --        0 *   --         r20_top_edge.rst
r20   srch_top    ECO, finish    -0.143  -0.94    +0.031  --        --    --         r20_top_edge.rst
r20   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r20_top_edge.rst
r20   srch_top    sign-off       -0.143  -0.936   +0.031  --        0     1,043,100  r20_top_edge.rst
r21   srch_top    global route   -0.445  -1.85    +0.015  0         --    --         r21_top_closure.rst
r21   srch_top    detail route   --      --       --      --        0 *   --         r21_top_closure.rst
r21   srch_top    ECO (stopped)  -6.205  -80.14   -0.487  --        --    --         r21_top_closure.rst
r21   srch_top    ECO, try 4     -1.585  -17.85   -0.130  --        --    --         r21_top_closure.rst
r22   srch_top    global route   +0.065  0        -0.001  0         --    992,820    r22_top_room.rst
r22   srch_top    detail route   --      --       --      --        0 *   --         r22_top_room.rst
r22   srch_top    ECO, finish    -0.289  -2.63    -0.085  --        --    --         r22_top_room.rst
r22   srch_top    last ECO       -0.010  -0.01    -0.084  --        --    --         r22_top_room.rst
r22   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,630    r22_top_room.rst
r22   srch_top    sign-off       -0.010  -0.010   -0.084  --        0     999,210    r22_top_room.rst
r23   srch_top    last ECO       -0.165  -0.198   +0.021  --        --    --         r23_release.rst
r23   srch_top    last ECO, try  -0.287  -0.70    +0.021  --        --    --         r23_release.rst
r23   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r23_release.rst
r23   srch_top    sign-off       -0.165  -0.198   +0.021  --        0     999,457    r23_release.rst
r23   srch_top    0.13 ns trial  -0.154  -0.177   +0.021  --        --    --         r23_release.rst
r24   srch_top    last ECO, try  -0.034  -0.034   +0.021  --        --    --         r24_eco_view.rst
r24   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r24_eco_view.rst
r24   srch_top    sign-off       -0.079  -0.079   +0.021  --        0     999,558    r24_eco_view.rst
r25   srch_top    last ECO, try  +0.038  0        +0.021  --        --    --         r25_single_loads.rst
r25   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r25_single_loads.rst
r25   srch_top    sign-off       +0.207  0        +0.020  --        0     999,589    r25_single_loads.rst
r25   srch_top    last ECO, try  +0.210  0        +0.021  --        --    --         r25_single_loads.rst
r26   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r26_skew_bound.rst
r26   srch_top    sign-off       +0.135  0        +0.021  --        0     999,522    r26_skew_bound.rst
r27   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r27_release.rst
r27   srch_top    sign-off       +0.135  0        +0.021  --        0     999,522    r27_release.rst
r28   ECO top     sign-off       +0.134  0        +0.021  --        0     1,001,803  r28_eco.rst
r29   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r29_release_attempt.rst
r30   srch_slice  sign-off       +0.247  0        +0.082  0         0     488,632    r30_release_attempt.rst
r30   srch_top    sign-off       +0.135  0        +0.021  --        0     999,522    r30_release_attempt.rst
r30   ECO top     sign-off       +0.134  0        +0.021  --        0     1,001,803  r30_release_attempt.rst
r31   srch_slice  sign-off       +0.116  0        +0.063  0         0     488,919    r31_release.rst
r31   srch_top    detail route   -0.743  -16.00   -0.215  --        --    --         r31_release.rst
r32   srch_slice  sign-off       +0.116  0        +0.063  0         0     488,919    r32_release.rst
r32   srch_top    detail route   -0.634  -15.78   -0.169  --        --    --         r32_release.rst
r32   srch_top    last ECO       -0.114  -0.195   +0.023  --        --    --         r32_release.rst
r32   srch_top    sign-off       -0.114  -0.195   +0.023  --        --    --         r32_release.rst
r32   srch_top    closing ECO    +0.073  0        +0.023  --        0 *   --         r32_release.rst
r32   srch_top    sign-off       +0.073  0        +0.023  --        0     996,038    r32_release.rst
r33   srch_slice  sign-off       +0.327  0        +0.076  0         0     495,255    r33_antennas.rst
r33   srch_top    detail route   -1.042  -18.78   -0.079  --        --    --         r33_antennas.rst
r33   srch_top    first ECO      -0.373  -2.374   -0.099  --        --    --         r33_antennas.rst
r33   srch_top    last ECO       -0.256  -0.256   -0.002  --        --    --         r33_antennas.rst
r33   srch_top    closing ECO    -0.254  -0.254   +0.021  --        0 *   --         r33_antennas.rst
r33   srch_top    sign-off       -0.228  -0.228   +0.021  --        0     1,003,116  r33_antennas.rst
r34   srch_top    closing ECO    +0.102  0        +0.020  --        0 *   --         r34_closing_eco.rst
r34   srch_top    sign-off       +0.102  0        +0.020  --        0     1,003,222  r34_closing_eco.rst
r35   srch_top    mutants        --      --       --      --        --    --         r35_rebuild.rst
r35   srch_slice  sign-off       +0.327  0        +0.076  0         0     495,255    r35_rebuild.rst
r35   srch_top    closing ECO    +0.102  0        +0.020  --        0 *   --         r35_rebuild.rst
r35   srch_top    sign-off       +0.102  0        +0.020  --        0     1,003,222  r35_rebuild.rst
r36   srch_slice  sign-off       +0.327  0        +0.076  0         0     495,255    r36_cfg_centring.rst
r36   srch_top    last ECO       -0.148  -0.148   +0.017  --        --    --         r36_cfg_centring.rst
r36   srch_top    closing ECO    +0.056  0        +0.021  --        --    --         r36_cfg_centring.rst
====  ==========  =============  ======  =======  ======  ========  ====  =========  =============================
