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
