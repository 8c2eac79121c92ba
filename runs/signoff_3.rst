Third whole sign-off: SIGNOFF PASS
==================================

The layout of run final-2 (netlist unchanged by the assertion fixes of commit
d9db8e3, so every layout stage was reused) was signed off with
``signoff run signoff/roi_engine.toml -j 10 --record``, followed by
``make checks``. The run took 23 minutes and the own checks 8.

Sign-off verdict, from the run's log::

   PASS  slack        36 of 36 items passed, 285 s
   PASS  gatesim      24 of 24 items passed, 522 s
   PASS  ir           2 of 2 items passed, 1115 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  lvs          12 of 12 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 1385 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS roi_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

IR drop, fed at the crossings of an assumed 200 um TopMetal2 grid::

   drop/VDD pass 0.069833 % (at most 3), 0.838 mV at clkbuf_7_48_0_core_clk (2254.04, 1262.97)
   drop/VSS pass 0.066167 % (at most 3), 0.794 mV at u_bypass_pipe.stage[3]$_DFF_P_ (2291.46, 1259.04)

Project checks (``make checks``), each ending in its own count::

   == lane-capture      42 passed, 0 failed
   == clock-report       8 passed, 0 failed
   == pointer-skew      18 passed, 0 failed
   == latency-check     11 passed, 0 failed
   == current-density   20 passed, 0 failed
   == reset-xcheck      20 passed, 0 failed
   == scan-shift        16 passed, 0 failed
   7 passed, 0 failed

Lane capture report, slow corner, lane 0::

   pass lane0/skew/slow 0.020 ns (limit 0.5), insertion rise 0.706 to 0.723, fall 0.720 to 0.726
   pass lane0/data_spread/slow rise 0.017 ns, fall 0.017 ns (limit 0.4)
   pass lane0/window_setup/slow worst slack 2.391 ns
   pass lane0/window_hold/slow worst slack 2.083 ns

``core_clk`` with the sign-off parasitics::

   pass core_clk/insertion/slow 1.828 ns (limit 2.7)
   pass core_clk/skew/slow 0.506 ns (limit 0.6) over 9650 sinks, earliest 1.323 at g_lane[1].u_lane_rx.u_fifo.u_macro/B_CLK
   pass core_clk/skew/fast 0.262 ns (limit 0.6) over 9650 sinks, earliest 0.567 at g_lane[1].u_lane_rx.u_fifo.u_macro/B_CLK

What stays thin or unchecked:

- Hold at the fast corner has 0.015 ns of slack, on the ROI bank inputs.
- The clock report's skew on the sign-off parasitics (0.506 ns) is 0.05 ns
  worse than the flow's own figure after routing (0.459 ns).
- The whole DRC runs without the kit's extra rules, as a release over 10,000
  cells does. A first run with them found nothing in five of their six
  groups before it was stopped.
- ``runs/signoff.csv`` is written by the sign-off command with ``--record``.

Release bars
------------

The same layout was then run with the release bars
(``signoff run signoff/roi_engine.toml -j 12 --release``, 18 minutes). The
record check now compares with ``runs/signoff.csv``::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS roi_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lane capture report
-------------------

The per-lane capture report of the hand-off, as ``make checks`` wrote it for this
layout (``build/reports/lane_capture.rpt``)::

   slow: corner slow, layout roi_engine.def, parasitics extracted (slow_1p08V_125C.spef)
   fast: corner fast, layout roi_engine.def, parasitics extracted (fast_1p32V_m40C.spef)
   
   pass parasitics/slow 0 loaded drivers without parasitics, 0 partly without, 152 unloaded, from slow_1p08V_125C.spef
   pass lane0/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane0/skew/slow 0.020 ns (limit 0.5), insertion rise 0.706 to 0.723, fall 0.720 to 0.726
   pass lane0/data_spread/slow rise 0.017 ns, fall 0.017 ns (limit 0.4)
   pass lane0/window_setup/slow worst slack 2.391 ns
   pass lane0/window_hold/slow worst slack 2.083 ns
   pass lane1/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane1/skew/slow 0.004 ns (limit 0.5), insertion rise 0.928 to 0.932, fall 0.929 to 0.932
   pass lane1/data_spread/slow rise 0.036 ns, fall 0.035 ns (limit 0.4)
   pass lane1/window_setup/slow worst slack 2.494 ns
   pass lane1/window_hold/slow worst slack 1.931 ns
   pass lane2/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane2/skew/slow 0.013 ns (limit 0.5), insertion rise 0.731 to 0.732, fall 0.742 to 0.744
   pass lane2/data_spread/slow rise 0.019 ns, fall 0.019 ns (limit 0.4)
   pass lane2/window_setup/slow worst slack 2.411 ns
   pass lane2/window_hold/slow worst slack 2.061 ns
   pass lane3/capture_flops/slow 18 capture flops for 9 inputs (one per edge each)
   pass lane3/skew/slow 0.021 ns (limit 0.5), insertion rise 0.937 to 0.943, fall 0.956 to 0.959
   pass lane3/data_spread/slow rise 0.032 ns, fall 0.032 ns (limit 0.4)
   pass lane3/window_setup/slow worst slack 2.513 ns
   pass lane3/window_hold/slow worst slack 1.910 ns
   pass parasitics/fast 0 loaded drivers without parasitics, 0 partly without, 152 unloaded, from fast_1p32V_m40C.spef
   pass lane0/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane0/skew/fast 0.020 ns (limit 0.5), insertion rise 0.298 to 0.305, fall 0.309 to 0.318
   pass lane0/data_spread/fast rise 0.005 ns, fall 0.004 ns (limit 0.4)
   pass lane0/window_setup/fast worst slack 2.319 ns
   pass lane0/window_hold/fast worst slack 2.279 ns
   pass lane1/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane1/skew/fast 0.017 ns (limit 0.5), insertion rise 0.387 to 0.389, fall 0.397 to 0.404
   pass lane1/data_spread/fast rise 0.014 ns, fall 0.013 ns (limit 0.4)
   pass lane1/window_setup/fast worst slack 2.367 ns
   pass lane1/window_hold/fast worst slack 2.212 ns
   pass lane2/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane2/skew/fast 0.018 ns (limit 0.5), insertion rise 0.311 to 0.312, fall 0.326 to 0.329
   pass lane2/data_spread/fast rise 0.005 ns, fall 0.007 ns (limit 0.4)
   pass lane2/window_setup/fast worst slack 2.330 ns
   pass lane2/window_hold/fast worst slack 2.265 ns
   pass lane3/capture_flops/fast 18 capture flops for 9 inputs (one per edge each)
   pass lane3/skew/fast 0.019 ns (limit 0.5), insertion rise 0.380 to 0.382, fall 0.397 to 0.398
   pass lane3/data_spread/fast rise 0.012 ns, fall 0.012 ns (limit 0.4)
   pass lane3/window_setup/fast worst slack 2.364 ns
   pass lane3/window_hold/fast worst slack 2.216 ns
   42 passed, 0 failed
   
   lane0 slow   rx_data0[0]   fall delay  0.124  setup slack  2.409  g_lane[0].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane0 slow   rx_data0[0]   rise delay  0.124  setup slack  2.417  g_lane[0].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane0 slow   rx_data0[0]   rise hold slack  2.083  g_lane[0].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane0 slow   rx_data0[0]   fall hold slack  2.090  g_lane[0].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane0 slow   rx_data0[1]   fall delay  0.141  setup slack  2.394  g_lane[0].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane0 slow   rx_data0[1]   rise delay  0.141  setup slack  2.398  g_lane[0].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane0 slow   rx_data0[1]   rise hold slack  2.100  g_lane[0].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane0 slow   rx_data0[1]   fall hold slack  2.104  g_lane[0].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane0 slow   rx_data0[2]   fall delay  0.132  setup slack  2.402  g_lane[0].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane0 slow   rx_data0[2]   rise delay  0.133  setup slack  2.406  g_lane[0].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane0 slow   rx_data0[2]   rise hold slack  2.093  g_lane[0].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane0 slow   rx_data0[2]   fall hold slack  2.096  g_lane[0].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane0 slow   rx_data0[3]   rise delay  0.130  setup slack  2.393  g_lane[0].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane0 slow   rx_data0[3]   fall delay  0.130  setup slack  2.405  g_lane[0].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane0 slow   rx_data0[3]   fall hold slack  2.094  g_lane[0].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane0 slow   rx_data0[3]   rise hold slack  2.107  g_lane[0].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane0 slow   rx_data0[4]   fall delay  0.132  setup slack  2.406  g_lane[0].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane0 slow   rx_data0[4]   rise delay  0.132  setup slack  2.411  g_lane[0].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane0 slow   rx_data0[4]   rise hold slack  2.088  g_lane[0].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane0 slow   rx_data0[4]   fall hold slack  2.092  g_lane[0].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane0 slow   rx_data0[5]   fall delay  0.134  setup slack  2.394  g_lane[0].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane0 slow   rx_data0[5]   rise delay  0.135  setup slack  2.403  g_lane[0].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane0 slow   rx_data0[5]   rise hold slack  2.096  g_lane[0].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane0 slow   rx_data0[5]   fall hold slack  2.104  g_lane[0].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane0 slow   rx_data0[6]   rise delay  0.136  setup slack  2.391  g_lane[0].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane0 slow   rx_data0[6]   fall delay  0.136  setup slack  2.401  g_lane[0].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane0 slow   rx_data0[6]   fall hold slack  2.097  g_lane[0].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane0 slow   rx_data0[6]   rise hold slack  2.109  g_lane[0].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane0 slow   rx_data0[7]   rise delay  0.132  setup slack  2.396  g_lane[0].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane0 slow   rx_data0[7]   fall delay  0.132  setup slack  2.407  g_lane[0].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane0 slow   rx_data0[7]   fall hold slack  2.091  g_lane[0].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane0 slow   rx_data0[7]   rise hold slack  2.105  g_lane[0].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane0 slow   rx_frame0     rise delay  0.128  setup slack  2.403  g_lane[0].u_lane_rx.rise_frame$_DFF_PP0_
   lane0 slow   rx_frame0     fall delay  0.128  setup slack  2.414  g_lane[0].u_lane_rx.fall_frame$_DFF_NP0_
   lane0 slow   rx_frame0     fall hold slack  2.085  g_lane[0].u_lane_rx.fall_frame$_DFF_NP0_
   lane0 slow   rx_frame0     rise hold slack  2.098  g_lane[0].u_lane_rx.rise_frame$_DFF_PP0_
   lane0 slow   fall insertion  0.720  g_lane[0].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane0 slow   rise insertion  0.722  g_lane[0].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane0 slow   fall insertion  0.725  g_lane[0].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane0 slow   rise insertion  0.722  g_lane[0].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane0 slow   fall insertion  0.726  g_lane[0].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane0 slow   rise insertion  0.723  g_lane[0].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane0 slow   rise insertion  0.707  g_lane[0].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane0 slow   fall insertion  0.726  g_lane[0].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane0 slow   fall insertion  0.725  g_lane[0].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane0 slow   rise insertion  0.722  g_lane[0].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane0 slow   fall insertion  0.720  g_lane[0].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane0 slow   rise insertion  0.723  g_lane[0].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane0 slow   rise insertion  0.707  g_lane[0].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane0 slow   fall insertion  0.725  g_lane[0].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane0 slow   rise insertion  0.706  g_lane[0].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane0 slow   fall insertion  0.726  g_lane[0].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane0 slow   rise insertion  0.707  g_lane[0].u_lane_rx.rise_frame$_DFF_PP0_
   lane0 slow   fall insertion  0.726  g_lane[0].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 slow   rx_data1[0]   fall delay  0.195  setup slack  2.506  g_lane[1].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane1 slow   rx_data1[0]   rise delay  0.195  setup slack  2.514  g_lane[1].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane1 slow   rx_data1[0]   rise hold slack  1.959  g_lane[1].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane1 slow   rx_data1[0]   fall hold slack  1.967  g_lane[1].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane1 slow   rx_data1[1]   fall delay  0.175  setup slack  2.533  g_lane[1].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane1 slow   rx_data1[1]   rise delay  0.175  setup slack  2.544  g_lane[1].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane1 slow   rx_data1[1]   rise hold slack  1.931  g_lane[1].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane1 slow   rx_data1[1]   fall hold slack  1.942  g_lane[1].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane1 slow   rx_data1[2]   fall delay  0.176  setup slack  2.532  g_lane[1].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane1 slow   rx_data1[2]   rise delay  0.177  setup slack  2.540  g_lane[1].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane1 slow   rx_data1[2]   rise hold slack  1.936  g_lane[1].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane1 slow   rx_data1[2]   fall hold slack  1.942  g_lane[1].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane1 slow   rx_data1[3]   fall delay  0.192  setup slack  2.509  g_lane[1].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane1 slow   rx_data1[3]   rise delay  0.193  setup slack  2.520  g_lane[1].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane1 slow   rx_data1[3]   rise hold slack  1.954  g_lane[1].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane1 slow   rx_data1[3]   fall hold slack  1.964  g_lane[1].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane1 slow   rx_data1[4]   fall delay  0.197  setup slack  2.503  g_lane[1].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane1 slow   rx_data1[4]   rise delay  0.196  setup slack  2.515  g_lane[1].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane1 slow   rx_data1[4]   rise hold slack  1.958  g_lane[1].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane1 slow   rx_data1[4]   fall hold slack  1.970  g_lane[1].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane1 slow   rx_data1[5]   fall delay  0.206  setup slack  2.519  g_lane[1].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane1 slow   rx_data1[5]   rise delay  0.208  setup slack  2.520  g_lane[1].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane1 slow   rx_data1[5]   rise hold slack  1.935  g_lane[1].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane1 slow   rx_data1[5]   fall hold slack  1.939  g_lane[1].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane1 slow   rx_data1[6]   fall delay  0.205  setup slack  2.494  g_lane[1].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane1 slow   rx_data1[6]   rise delay  0.205  setup slack  2.502  g_lane[1].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane1 slow   rx_data1[6]   rise hold slack  1.970  g_lane[1].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane1 slow   rx_data1[6]   fall hold slack  1.978  g_lane[1].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane1 slow   rx_data1[7]   fall delay  0.187  setup slack  2.518  g_lane[1].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane1 slow   rx_data1[7]   rise delay  0.187  setup slack  2.526  g_lane[1].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane1 slow   rx_data1[7]   rise hold slack  1.948  g_lane[1].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane1 slow   rx_data1[7]   fall hold slack  1.955  g_lane[1].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane1 slow   rx_frame1     fall delay  0.211  setup slack  2.512  g_lane[1].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 slow   rx_frame1     rise delay  0.211  setup slack  2.514  g_lane[1].u_lane_rx.rise_frame$_DFF_PP0_
   lane1 slow   rx_frame1     rise hold slack  1.941  g_lane[1].u_lane_rx.rise_frame$_DFF_PP0_
   lane1 slow   rx_frame1     fall hold slack  1.945  g_lane[1].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 slow   fall insertion  0.929  g_lane[1].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane1 slow   rise insertion  0.930  g_lane[1].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane1 slow   fall insertion  0.929  g_lane[1].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane1 slow   rise insertion  0.932  g_lane[1].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane1 slow   fall insertion  0.932  g_lane[1].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane1 slow   rise insertion  0.930  g_lane[1].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane1 slow   fall insertion  0.929  g_lane[1].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane1 slow   rise insertion  0.932  g_lane[1].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane1 slow   fall insertion  0.929  g_lane[1].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane1 slow   rise insertion  0.932  g_lane[1].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane1 slow   fall insertion  0.931  g_lane[1].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane1 slow   rise insertion  0.930  g_lane[1].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane1 slow   fall insertion  0.932  g_lane[1].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane1 slow   rise insertion  0.931  g_lane[1].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane1 slow   fall insertion  0.932  g_lane[1].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane1 slow   rise insertion  0.931  g_lane[1].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane1 slow   fall insertion  0.929  g_lane[1].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 slow   rise insertion  0.928  g_lane[1].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 slow   rx_data2[0]   rise delay  0.129  setup slack  2.418  g_lane[2].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane2 slow   rx_data2[0]   fall delay  0.129  setup slack  2.422  g_lane[2].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane2 slow   rx_data2[0]   fall hold slack  2.075  g_lane[2].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane2 slow   rx_data2[0]   rise hold slack  2.080  g_lane[2].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane2 slow   rx_data2[1]   rise delay  0.129  setup slack  2.417  g_lane[2].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane2 slow   rx_data2[1]   fall delay  0.129  setup slack  2.421  g_lane[2].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane2 slow   rx_data2[1]   fall hold slack  2.076  g_lane[2].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane2 slow   rx_data2[1]   rise hold slack  2.081  g_lane[2].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane2 slow   rx_data2[2]   rise delay  0.128  setup slack  2.424  g_lane[2].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane2 slow   rx_data2[2]   fall delay  0.128  setup slack  2.427  g_lane[2].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane2 slow   rx_data2[2]   fall hold slack  2.070  g_lane[2].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane2 slow   rx_data2[2]   rise hold slack  2.075  g_lane[2].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane2 slow   rx_data2[3]   rise delay  0.130  setup slack  2.417  g_lane[2].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane2 slow   rx_data2[3]   fall delay  0.129  setup slack  2.420  g_lane[2].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane2 slow   rx_data2[3]   fall hold slack  2.076  g_lane[2].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane2 slow   rx_data2[3]   rise hold slack  2.082  g_lane[2].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane2 slow   rx_data2[4]   rise delay  0.132  setup slack  2.413  g_lane[2].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane2 slow   rx_data2[4]   fall delay  0.132  setup slack  2.415  g_lane[2].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane2 slow   rx_data2[4]   fall hold slack  2.081  g_lane[2].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane2 slow   rx_data2[4]   rise hold slack  2.086  g_lane[2].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane2 slow   rx_data2[5]   rise delay  0.122  setup slack  2.427  g_lane[2].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane2 slow   rx_data2[5]   fall delay  0.122  setup slack  2.431  g_lane[2].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane2 slow   rx_data2[5]   fall hold slack  2.066  g_lane[2].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane2 slow   rx_data2[5]   rise hold slack  2.072  g_lane[2].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane2 slow   rx_data2[6]   rise delay  0.117  setup slack  2.433  g_lane[2].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane2 slow   rx_data2[6]   fall delay  0.117  setup slack  2.437  g_lane[2].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane2 slow   rx_data2[6]   fall hold slack  2.061  g_lane[2].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane2 slow   rx_data2[6]   rise hold slack  2.067  g_lane[2].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane2 slow   rx_data2[7]   rise delay  0.130  setup slack  2.416  g_lane[2].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane2 slow   rx_data2[7]   fall delay  0.130  setup slack  2.420  g_lane[2].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane2 slow   rx_data2[7]   fall hold slack  2.077  g_lane[2].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane2 slow   rx_data2[7]   rise hold slack  2.082  g_lane[2].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane2 slow   rx_frame2     rise delay  0.137  setup slack  2.411  g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 slow   rx_frame2     fall delay  0.137  setup slack  2.414  g_lane[2].u_lane_rx.fall_frame$_DFF_NP0_
   lane2 slow   rx_frame2     fall hold slack  2.082  g_lane[2].u_lane_rx.fall_frame$_DFF_NP0_
   lane2 slow   rx_frame2     rise hold slack  2.087  g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 slow   rise insertion  0.732  g_lane[2].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane2 slow   fall insertion  0.743  g_lane[2].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane2 slow   rise insertion  0.731  g_lane[2].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane2 slow   fall insertion  0.743  g_lane[2].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane2 slow   rise insertion  0.731  g_lane[2].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane2 slow   fall insertion  0.742  g_lane[2].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane2 slow   rise insertion  0.732  g_lane[2].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane2 slow   fall insertion  0.744  g_lane[2].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane2 slow   rise insertion  0.731  g_lane[2].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane2 slow   fall insertion  0.742  g_lane[2].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane2 slow   rise insertion  0.731  g_lane[2].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane2 slow   fall insertion  0.743  g_lane[2].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane2 slow   rise insertion  0.731  g_lane[2].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane2 slow   fall insertion  0.744  g_lane[2].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane2 slow   rise insertion  0.732  g_lane[2].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane2 slow   fall insertion  0.743  g_lane[2].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane2 slow   rise insertion  0.731  g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 slow   fall insertion  0.742  g_lane[2].u_lane_rx.fall_frame$_DFF_NP0_
   lane3 slow   rx_data3[0]   rise delay  0.199  setup slack  2.522  g_lane[3].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane3 slow   rx_data3[0]   fall delay  0.198  setup slack  2.528  g_lane[3].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane3 slow   rx_data3[0]   fall hold slack  1.942  g_lane[3].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane3 slow   rx_data3[0]   rise hold slack  1.951  g_lane[3].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane3 slow   rx_data3[1]   rise delay  0.186  setup slack  2.535  g_lane[3].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane3 slow   rx_data3[1]   fall delay  0.186  setup slack  2.545  g_lane[3].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane3 slow   rx_data3[1]   fall hold slack  1.926  g_lane[3].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane3 slow   rx_data3[1]   rise hold slack  1.939  g_lane[3].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane3 slow   rx_data3[2]   rise delay  0.173  setup slack  2.552  g_lane[3].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane3 slow   rx_data3[2]   fall delay  0.173  setup slack  2.562  g_lane[3].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane3 slow   rx_data3[2]   fall hold slack  1.910  g_lane[3].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane3 slow   rx_data3[2]   rise hold slack  1.923  g_lane[3].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane3 slow   rx_data3[3]   rise delay  0.197  setup slack  2.520  g_lane[3].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane3 slow   rx_data3[3]   fall delay  0.197  setup slack  2.530  g_lane[3].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane3 slow   rx_data3[3]   fall hold slack  1.940  g_lane[3].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane3 slow   rx_data3[3]   rise hold slack  1.953  g_lane[3].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane3 slow   rx_data3[4]   rise delay  0.184  setup slack  2.533  g_lane[3].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane3 slow   rx_data3[4]   fall delay  0.184  setup slack  2.543  g_lane[3].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane3 slow   rx_data3[4]   fall hold slack  1.928  g_lane[3].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane3 slow   rx_data3[4]   rise hold slack  1.940  g_lane[3].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane3 slow   rx_data3[5]   rise delay  0.177  setup slack  2.546  g_lane[3].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane3 slow   rx_data3[5]   fall delay  0.177  setup slack  2.554  g_lane[3].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane3 slow   rx_data3[5]   fall hold slack  1.918  g_lane[3].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane3 slow   rx_data3[5]   rise hold slack  1.928  g_lane[3].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane3 slow   rx_data3[6]   rise delay  0.205  setup slack  2.513  g_lane[3].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane3 slow   rx_data3[6]   fall delay  0.205  setup slack  2.519  g_lane[3].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane3 slow   rx_data3[6]   fall hold slack  1.950  g_lane[3].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane3 slow   rx_data3[6]   rise hold slack  1.959  g_lane[3].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane3 slow   rx_data3[7]   rise delay  0.183  setup slack  2.535  g_lane[3].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane3 slow   rx_data3[7]   fall delay  0.183  setup slack  2.545  g_lane[3].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane3 slow   rx_data3[7]   fall hold slack  1.926  g_lane[3].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane3 slow   rx_data3[7]   rise hold slack  1.939  g_lane[3].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane3 slow   rx_frame3     rise delay  0.182  setup slack  2.540  g_lane[3].u_lane_rx.rise_frame$_DFF_PP0_
   lane3 slow   rx_frame3     fall delay  0.182  setup slack  2.548  g_lane[3].u_lane_rx.fall_frame$_DFF_NP0_
   lane3 slow   rx_frame3     fall hold slack  1.923  g_lane[3].u_lane_rx.fall_frame$_DFF_NP0_
   lane3 slow   rx_frame3     rise hold slack  1.934  g_lane[3].u_lane_rx.rise_frame$_DFF_PP0_
   lane3 slow   rise insertion  0.943  g_lane[3].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane3 slow   fall insertion  0.958  g_lane[3].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane3 slow   rise insertion  0.939  g_lane[3].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane3 slow   fall insertion  0.958  g_lane[3].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane3 slow   rise insertion  0.939  g_lane[3].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane3 slow   fall insertion  0.958  g_lane[3].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane3 slow   rise insertion  0.939  g_lane[3].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane3 slow   fall insertion  0.958  g_lane[3].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane3 slow   rise insertion  0.937  g_lane[3].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane3 slow   fall insertion  0.956  g_lane[3].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane3 slow   rise insertion  0.939  g_lane[3].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane3 slow   fall insertion  0.956  g_lane[3].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane3 slow   rise insertion  0.942  g_lane[3].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane3 slow   fall insertion  0.959  g_lane[3].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane3 slow   rise insertion  0.937  g_lane[3].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane3 slow   fall insertion  0.956  g_lane[3].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane3 slow   rise insertion  0.939  g_lane[3].u_lane_rx.rise_frame$_DFF_PP0_
   lane3 slow   fall insertion  0.956  g_lane[3].u_lane_rx.fall_frame$_DFF_NP0_
   
   lane0 fast   rx_data0[0]   rise delay  0.053  setup slack  2.328  g_lane[0].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane0 fast   rx_data0[0]   fall delay  0.053  setup slack  2.331  g_lane[0].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane0 fast   rx_data0[0]   fall hold slack  2.287  g_lane[0].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane0 fast   rx_data0[0]   rise hold slack  2.290  g_lane[0].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane0 fast   rx_data0[1]   rise delay  0.058  setup slack  2.322  g_lane[0].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane0 fast   rx_data0[1]   fall delay  0.058  setup slack  2.333  g_lane[0].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane0 fast   rx_data0[1]   fall hold slack  2.284  g_lane[0].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane0 fast   rx_data0[1]   rise hold slack  2.296  g_lane[0].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane0 fast   rx_data0[2]   rise delay  0.057  setup slack  2.325  g_lane[0].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane0 fast   rx_data0[2]   fall delay  0.057  setup slack  2.336  g_lane[0].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane0 fast   rx_data0[2]   fall hold slack  2.281  g_lane[0].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane0 fast   rx_data0[2]   rise hold slack  2.293  g_lane[0].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane0 fast   rx_data0[3]   rise delay  0.056  setup slack  2.320  g_lane[0].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane0 fast   rx_data0[3]   fall delay  0.056  setup slack  2.337  g_lane[0].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane0 fast   rx_data0[3]   fall hold slack  2.280  g_lane[0].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane0 fast   rx_data0[3]   rise hold slack  2.299  g_lane[0].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane0 fast   rx_data0[4]   rise delay  0.055  setup slack  2.326  g_lane[0].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane0 fast   rx_data0[4]   fall delay  0.055  setup slack  2.337  g_lane[0].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane0 fast   rx_data0[4]   fall hold slack  2.281  g_lane[0].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane0 fast   rx_data0[4]   rise hold slack  2.293  g_lane[0].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane0 fast   rx_data0[5]   rise delay  0.057  setup slack  2.324  g_lane[0].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane0 fast   rx_data0[5]   fall delay  0.057  setup slack  2.326  g_lane[0].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane0 fast   rx_data0[5]   fall hold slack  2.291  g_lane[0].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane0 fast   rx_data0[5]   rise hold slack  2.294  g_lane[0].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane0 fast   rx_data0[6]   rise delay  0.056  setup slack  2.319  g_lane[0].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane0 fast   rx_data0[6]   fall delay  0.056  setup slack  2.335  g_lane[0].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane0 fast   rx_data0[6]   fall hold slack  2.282  g_lane[0].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane0 fast   rx_data0[6]   rise hold slack  2.300  g_lane[0].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane0 fast   rx_data0[7]   rise delay  0.055  setup slack  2.320  g_lane[0].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane0 fast   rx_data0[7]   fall delay  0.055  setup slack  2.337  g_lane[0].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane0 fast   rx_data0[7]   fall hold slack  2.280  g_lane[0].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane0 fast   rx_data0[7]   rise hold slack  2.299  g_lane[0].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane0 fast   rx_frame0     rise delay  0.053  setup slack  2.323  g_lane[0].u_lane_rx.rise_frame$_DFF_PP0_
   lane0 fast   rx_frame0     fall delay  0.053  setup slack  2.339  g_lane[0].u_lane_rx.fall_frame$_DFF_NP0_
   lane0 fast   rx_frame0     fall hold slack  2.279  g_lane[0].u_lane_rx.fall_frame$_DFF_NP0_
   lane0 fast   rx_frame0     rise hold slack  2.296  g_lane[0].u_lane_rx.rise_frame$_DFF_PP0_
   lane0 fast   rise insertion  0.305  g_lane[0].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane0 fast   fall insertion  0.309  g_lane[0].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane0 fast   rise insertion  0.304  g_lane[0].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane0 fast   fall insertion  0.318  g_lane[0].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane0 fast   rise insertion  0.305  g_lane[0].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane0 fast   fall insertion  0.318  g_lane[0].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane0 fast   rise insertion  0.299  g_lane[0].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane0 fast   fall insertion  0.318  g_lane[0].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane0 fast   rise insertion  0.304  g_lane[0].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane0 fast   fall insertion  0.318  g_lane[0].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane0 fast   rise insertion  0.305  g_lane[0].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane0 fast   fall insertion  0.309  g_lane[0].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane0 fast   rise insertion  0.299  g_lane[0].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane0 fast   fall insertion  0.317  g_lane[0].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane0 fast   rise insertion  0.298  g_lane[0].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane0 fast   fall insertion  0.318  g_lane[0].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane0 fast   rise insertion  0.299  g_lane[0].u_lane_rx.rise_frame$_DFF_PP0_
   lane0 fast   fall insertion  0.318  g_lane[0].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 fast   rx_data1[0]   rise delay  0.079  setup slack  2.374  g_lane[1].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane1 fast   rx_data1[0]   fall delay  0.078  setup slack  2.382  g_lane[1].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane1 fast   rx_data1[0]   fall hold slack  2.225  g_lane[1].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane1 fast   rx_data1[0]   rise hold slack  2.232  g_lane[1].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane1 fast   rx_data1[1]   rise delay  0.071  setup slack  2.384  g_lane[1].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane1 fast   rx_data1[1]   fall delay  0.071  setup slack  2.393  g_lane[1].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane1 fast   rx_data1[1]   fall hold slack  2.215  g_lane[1].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane1 fast   rx_data1[1]   rise hold slack  2.224  g_lane[1].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane1 fast   rx_data1[2]   rise delay  0.072  setup slack  2.381  g_lane[1].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane1 fast   rx_data1[2]   fall delay  0.072  setup slack  2.395  g_lane[1].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane1 fast   rx_data1[2]   fall hold slack  2.212  g_lane[1].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane1 fast   rx_data1[2]   rise hold slack  2.227  g_lane[1].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane1 fast   rx_data1[3]   rise delay  0.078  setup slack  2.376  g_lane[1].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane1 fast   rx_data1[3]   fall delay  0.078  setup slack  2.384  g_lane[1].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane1 fast   rx_data1[3]   fall hold slack  2.222  g_lane[1].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane1 fast   rx_data1[3]   rise hold slack  2.231  g_lane[1].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane1 fast   rx_data1[4]   rise delay  0.079  setup slack  2.374  g_lane[1].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane1 fast   rx_data1[4]   fall delay  0.079  setup slack  2.382  g_lane[1].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane1 fast   rx_data1[4]   fall hold slack  2.224  g_lane[1].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane1 fast   rx_data1[4]   rise hold slack  2.232  g_lane[1].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane1 fast   rx_data1[5]   rise delay  0.084  setup slack  2.369  g_lane[1].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane1 fast   rx_data1[5]   fall delay  0.082  setup slack  2.383  g_lane[1].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane1 fast   rx_data1[5]   fall hold slack  2.213  g_lane[1].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane1 fast   rx_data1[5]   rise hold slack  2.228  g_lane[1].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane1 fast   rx_data1[6]   rise delay  0.082  setup slack  2.369  g_lane[1].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane1 fast   rx_data1[6]   fall delay  0.082  setup slack  2.383  g_lane[1].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane1 fast   rx_data1[6]   fall hold slack  2.222  g_lane[1].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane1 fast   rx_data1[6]   rise hold slack  2.236  g_lane[1].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane1 fast   rx_data1[7]   rise delay  0.076  setup slack  2.377  g_lane[1].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane1 fast   rx_data1[7]   fall delay  0.076  setup slack  2.391  g_lane[1].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane1 fast   rx_data1[7]   fall hold slack  2.216  g_lane[1].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane1 fast   rx_data1[7]   rise hold slack  2.231  g_lane[1].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane1 fast   rx_frame1     rise delay  0.085  setup slack  2.367  g_lane[1].u_lane_rx.rise_frame$_DFF_PP0_
   lane1 fast   rx_frame1     fall delay  0.084  setup slack  2.377  g_lane[1].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 fast   rx_frame1     fall hold slack  2.220  g_lane[1].u_lane_rx.fall_frame$_DFF_NP0_
   lane1 fast   rx_frame1     rise hold slack  2.230  g_lane[1].u_lane_rx.rise_frame$_DFF_PP0_
   lane1 fast   rise insertion  0.388  g_lane[1].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane1 fast   fall insertion  0.397  g_lane[1].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane1 fast   rise insertion  0.389  g_lane[1].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane1 fast   fall insertion  0.399  g_lane[1].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane1 fast   rise insertion  0.387  g_lane[1].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane1 fast   fall insertion  0.403  g_lane[1].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane1 fast   rise insertion  0.389  g_lane[1].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane1 fast   fall insertion  0.399  g_lane[1].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane1 fast   rise insertion  0.389  g_lane[1].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane1 fast   fall insertion  0.399  g_lane[1].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane1 fast   rise insertion  0.388  g_lane[1].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane1 fast   fall insertion  0.402  g_lane[1].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane1 fast   rise insertion  0.388  g_lane[1].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane1 fast   fall insertion  0.404  g_lane[1].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane1 fast   rise insertion  0.387  g_lane[1].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane1 fast   fall insertion  0.404  g_lane[1].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane1 fast   rise insertion  0.387  g_lane[1].u_lane_rx.rise_frame$_DFF_PP0_
   lane1 fast   fall insertion  0.397  g_lane[1].u_lane_rx.fall_frame$_DFF_NP0_
   lane2 fast   rx_data2[0]   rise delay  0.055  setup slack  2.333  g_lane[2].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane2 fast   rx_data2[0]   fall delay  0.055  setup slack  2.344  g_lane[2].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane2 fast   rx_data2[0]   fall hold slack  2.272  g_lane[2].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane2 fast   rx_data2[0]   rise hold slack  2.284  g_lane[2].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane2 fast   rx_data2[1]   rise delay  0.055  setup slack  2.332  g_lane[2].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane2 fast   rx_data2[1]   fall delay  0.055  setup slack  2.347  g_lane[2].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane2 fast   rx_data2[1]   fall hold slack  2.269  g_lane[2].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane2 fast   rx_data2[1]   rise hold slack  2.285  g_lane[2].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane2 fast   rx_data2[2]   rise delay  0.053  setup slack  2.334  g_lane[2].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane2 fast   rx_data2[2]   fall delay  0.053  setup slack  2.346  g_lane[2].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane2 fast   rx_data2[2]   fall hold slack  2.271  g_lane[2].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane2 fast   rx_data2[2]   rise hold slack  2.284  g_lane[2].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane2 fast   rx_data2[3]   rise delay  0.056  setup slack  2.331  g_lane[2].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane2 fast   rx_data2[3]   fall delay  0.055  setup slack  2.347  g_lane[2].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane2 fast   rx_data2[3]   fall hold slack  2.269  g_lane[2].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane2 fast   rx_data2[3]   rise hold slack  2.286  g_lane[2].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane2 fast   rx_data2[4]   rise delay  0.057  setup slack  2.330  g_lane[2].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane2 fast   rx_data2[4]   fall delay  0.057  setup slack  2.342  g_lane[2].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane2 fast   rx_data2[4]   fall hold slack  2.274  g_lane[2].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane2 fast   rx_data2[4]   rise hold slack  2.287  g_lane[2].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane2 fast   rx_data2[5]   rise delay  0.053  setup slack  2.335  g_lane[2].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane2 fast   rx_data2[5]   fall delay  0.053  setup slack  2.348  g_lane[2].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane2 fast   rx_data2[5]   fall hold slack  2.270  g_lane[2].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane2 fast   rx_data2[5]   rise hold slack  2.283  g_lane[2].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane2 fast   rx_data2[6]   rise delay  0.051  setup slack  2.337  g_lane[2].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane2 fast   rx_data2[6]   fall delay  0.049  setup slack  2.352  g_lane[2].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane2 fast   rx_data2[6]   fall hold slack  2.265  g_lane[2].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane2 fast   rx_data2[6]   rise hold slack  2.281  g_lane[2].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane2 fast   rx_data2[7]   rise delay  0.056  setup slack  2.332  g_lane[2].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane2 fast   rx_data2[7]   fall delay  0.056  setup slack  2.343  g_lane[2].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane2 fast   rx_data2[7]   fall hold slack  2.273  g_lane[2].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane2 fast   rx_data2[7]   rise hold slack  2.285  g_lane[2].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane2 fast   rx_frame2     rise delay  0.056  setup slack  2.330  g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 fast   rx_frame2     fall delay  0.056  setup slack  2.342  g_lane[2].u_lane_rx.fall_frame$_DFF_NP0_
   lane2 fast   rx_frame2     fall hold slack  2.275  g_lane[2].u_lane_rx.fall_frame$_DFF_NP0_
   lane2 fast   rx_frame2     rise hold slack  2.288  g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 fast   rise insertion  0.312  g_lane[2].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane2 fast   fall insertion  0.326  g_lane[2].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane2 fast   rise insertion  0.312  g_lane[2].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane2 fast   fall insertion  0.329  g_lane[2].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane2 fast   rise insertion  0.311  g_lane[2].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane2 fast   fall insertion  0.326  g_lane[2].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane2 fast   rise insertion  0.312  g_lane[2].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane2 fast   fall insertion  0.329  g_lane[2].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane2 fast   rise insertion  0.311  g_lane[2].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane2 fast   fall insertion  0.326  g_lane[2].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane2 fast   rise insertion  0.312  g_lane[2].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane2 fast   fall insertion  0.326  g_lane[2].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane2 fast   rise insertion  0.312  g_lane[2].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane2 fast   fall insertion  0.329  g_lane[2].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane2 fast   rise insertion  0.312  g_lane[2].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane2 fast   fall insertion  0.326  g_lane[2].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane2 fast   rise insertion  0.311  g_lane[2].u_lane_rx.rise_frame$_DFF_PP0_
   lane2 fast   fall insertion  0.326  g_lane[2].u_lane_rx.fall_frame$_DFF_NP0_
   lane3 fast   rx_data3[0]   rise delay  0.080  setup slack  2.367  g_lane[3].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane3 fast   rx_data3[0]   fall delay  0.080  setup slack  2.381  g_lane[3].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane3 fast   rx_data3[0]   fall hold slack  2.225  g_lane[3].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane3 fast   rx_data3[0]   rise hold slack  2.240  g_lane[3].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane3 fast   rx_data3[1]   rise delay  0.075  setup slack  2.371  g_lane[3].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane3 fast   rx_data3[1]   fall delay  0.075  setup slack  2.386  g_lane[3].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane3 fast   rx_data3[1]   fall hold slack  2.221  g_lane[3].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane3 fast   rx_data3[1]   rise hold slack  2.237  g_lane[3].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane3 fast   rx_data3[2]   rise delay  0.070  setup slack  2.377  g_lane[3].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane3 fast   rx_data3[2]   fall delay  0.070  setup slack  2.392  g_lane[3].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane3 fast   rx_data3[2]   fall hold slack  2.216  g_lane[3].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane3 fast   rx_data3[2]   rise hold slack  2.232  g_lane[3].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane3 fast   rx_data3[3]   rise delay  0.079  setup slack  2.367  g_lane[3].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane3 fast   rx_data3[3]   fall delay  0.079  setup slack  2.382  g_lane[3].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane3 fast   rx_data3[3]   fall hold slack  2.224  g_lane[3].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane3 fast   rx_data3[3]   rise hold slack  2.241  g_lane[3].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane3 fast   rx_data3[4]   rise delay  0.075  setup slack  2.371  g_lane[3].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane3 fast   rx_data3[4]   fall delay  0.075  setup slack  2.386  g_lane[3].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane3 fast   rx_data3[4]   fall hold slack  2.222  g_lane[3].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane3 fast   rx_data3[4]   rise hold slack  2.237  g_lane[3].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane3 fast   rx_data3[5]   rise delay  0.072  setup slack  2.375  g_lane[3].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane3 fast   rx_data3[5]   fall delay  0.072  setup slack  2.389  g_lane[3].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane3 fast   rx_data3[5]   fall hold slack  2.219  g_lane[3].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane3 fast   rx_data3[5]   rise hold slack  2.234  g_lane[3].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane3 fast   rx_data3[6]   rise delay  0.082  setup slack  2.364  g_lane[3].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane3 fast   rx_data3[6]   fall delay  0.082  setup slack  2.378  g_lane[3].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane3 fast   rx_data3[6]   fall hold slack  2.228  g_lane[3].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane3 fast   rx_data3[6]   rise hold slack  2.243  g_lane[3].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane3 fast   rx_data3[7]   rise delay  0.074  setup slack  2.372  g_lane[3].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane3 fast   rx_data3[7]   fall delay  0.074  setup slack  2.387  g_lane[3].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane3 fast   rx_data3[7]   fall hold slack  2.221  g_lane[3].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane3 fast   rx_data3[7]   rise hold slack  2.237  g_lane[3].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane3 fast   rx_frame3     rise delay  0.074  setup slack  2.373  g_lane[3].u_lane_rx.rise_frame$_DFF_PP0_
   lane3 fast   rx_frame3     fall delay  0.074  setup slack  2.388  g_lane[3].u_lane_rx.fall_frame$_DFF_NP0_
   lane3 fast   rx_frame3     fall hold slack  2.220  g_lane[3].u_lane_rx.fall_frame$_DFF_NP0_
   lane3 fast   rx_frame3     rise hold slack  2.235  g_lane[3].u_lane_rx.rise_frame$_DFF_PP0_
   lane3 fast   rise insertion  0.382  g_lane[3].u_lane_rx.rise_data[0]$_DFF_PP0_
   lane3 fast   fall insertion  0.398  g_lane[3].u_lane_rx.fall_data[0]$_DFF_NP0_
   lane3 fast   rise insertion  0.380  g_lane[3].u_lane_rx.rise_data[1]$_DFF_PP0_
   lane3 fast   fall insertion  0.398  g_lane[3].u_lane_rx.fall_data[1]$_DFF_NP0_
   lane3 fast   rise insertion  0.381  g_lane[3].u_lane_rx.rise_data[2]$_DFF_PP0_
   lane3 fast   fall insertion  0.398  g_lane[3].u_lane_rx.fall_data[2]$_DFF_NP0_
   lane3 fast   rise insertion  0.381  g_lane[3].u_lane_rx.rise_data[3]$_DFF_PP0_
   lane3 fast   fall insertion  0.398  g_lane[3].u_lane_rx.fall_data[3]$_DFF_NP0_
   lane3 fast   rise insertion  0.380  g_lane[3].u_lane_rx.rise_data[4]$_DFF_PP0_
   lane3 fast   fall insertion  0.397  g_lane[3].u_lane_rx.fall_data[4]$_DFF_NP0_
   lane3 fast   rise insertion  0.380  g_lane[3].u_lane_rx.rise_data[5]$_DFF_PP0_
   lane3 fast   fall insertion  0.397  g_lane[3].u_lane_rx.fall_data[5]$_DFF_NP0_
   lane3 fast   rise insertion  0.381  g_lane[3].u_lane_rx.rise_data[6]$_DFF_PP0_
   lane3 fast   fall insertion  0.398  g_lane[3].u_lane_rx.fall_data[6]$_DFF_NP0_
   lane3 fast   rise insertion  0.380  g_lane[3].u_lane_rx.rise_data[7]$_DFF_PP0_
   lane3 fast   fall insertion  0.397  g_lane[3].u_lane_rx.fall_data[7]$_DFF_NP0_
   lane3 fast   rise insertion  0.380  g_lane[3].u_lane_rx.rise_frame$_DFF_PP0_
   lane3 fast   fall insertion  0.397  g_lane[3].u_lane_rx.fall_frame$_DFF_NP0_
