Slice whole sign-off run: PASS
=============================

``signoff run signoff/gce_slice.toml --record`` ran whole on the routed slice of commit 9d242b2 (the slice's layout has not changed since) with the RTL of commit 27af859. It took 20.6 minutes and ended::

   SIGNOFF PASS gce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The bench's test file was the working copy of that time, with the checks later committed for the surviving mutants under way. The run wrote its 19 main figures to ``runs/signoff.csv``, which the record check of every later run compares within 2%.

Report lines
------------

::

   slack     0.021517 ns (at least 0), xout_ready to u_xchg_port.xout_label[117]$_DFFE_PP_/D
   clocks    37.416 ps (at most 60), u_free_queue.label[1][35]$_DFFE_PP_/CLK; 0 of 9784 pins over
   drc       ran 258 rules; 0 markers
   lvs       0 of 690 ports lack their label on their pin; 0 shorts
   coverage  100 % (at least 90), 517 of 517 lines; 100 %, 226 of 226 branches
   mutants   96.667 % (at least 85), 29 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   ir        0.49014 % (at most 0.6), 3.43 mV at clkbuf_leaf_52__010300_ (129.6, 125.01)
             0.58386 % (at most 0.6), 4.09 mV at clkbuf_3_5__f__010300_ (129.114, 124.74)
   gatesim   every run passes from seed1, seed2, seed3 and all ones, on the synthesized and the final netlist
   figures   setup_slack_ns=0.021517 hold_slack_ns=0.005993 power_mw=45.081 cell_area_um2=8271 core_area_um2=25973

Against ``r07_slice_whole``, power and IR now pass (the stale pending rows are gone), mutants rose from 28 to 29 of 30 and from 16 to 17 of 20 in control, and the record holds every main figure. The surviving mutants are 14 (``xchg_port.sv`` line 59), and 98, 104 and 109 in control; each is listed in the sign-off report with its place.

Not run here: nothing of the command was left out. The slice's share of the hierarchy's flat timing, skew and clock-cell IR is in ``r09_cluster_grid``.
