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
layout, without its list of each capture flop's insertion delay::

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
