Hand-off views and their read-back
==================================

``make -j4 handoff`` ran on the layouts and sign-off folders of ``r16_signoff`` (the working tree of commit a6624fd). It took 9.0 minutes. It checked that both sign-off runs said PASS on the very layout, view and constraint files in the build, gathered each level's views in ``build/handoff``, wrote the constraints for the chip's timer with every figure resolved, wrote timing reports in both modes at SS, TT and FF, gathered the IR and power reports, and read the views back::

   signoff-run: 11 layout, view and constraint files are the ones the run read
   abstract: PASS, pins in build/handoff/gce_slice/pins.txt
   handoff: gce_cluster func FF: setup WNS 228.689896 ps, hold WNS 7.968265 ps, 23040 endpoints, 208 under a max delay
   handoff: gce_cluster shift SS: setup WNS 720.919556 ps, hold WNS 25.909246 ps, 23040 endpoints, 208 under a max delay
   readback: gce_cluster shift SS hold: 862 port endpoints, worst 36.016 ps against 36.017 ps, largest difference -0.001 ps
   readback: gce_cluster shift FF setup: 1194 port endpoints, worst 868.188 ps against 868.188 ps, largest difference +0.001 ps
   readback: PASS, tables in build/handoff

Each level's netlist, parasitics and hand-off constraints of each mode, and the cluster on the slice's abstract and timing views, were read in OpenROAD's timer without any file of the sign-off tool. Every port endpoint agreed with sign-off's own timing within 0.002 ps, in both modes at all three corners, against a tolerance of 2 ps.

The first read-back of shift mode, on the trial layouts, missed by up to 26.8 ps and timed 8,717 slice endpoints instead of 20,458. The kit's clock-gate cells condition their clock arc so that the timer cuts it while ``scan_en`` is held at 1, which leaves every gated register unclocked. The hand-off reads run-time copies of the kit's sequential libraries without that condition (``flow/handoff/icg_view.py``), as sign-off does, and the integration notes tell the chip team so.

IR at 1.25 times the workload's power, from the summary: VDD 1.695% and VSS 1.689% over both levels against 3%, and 1.695% (VDD) and 1.522% (VSS) at the worst slice clock cells against 2%. A VDD bump carries 12.3 mA on average at that power.

``make handoff-faults`` plants six faults (a port delay changed by 5 ps, a bump pin removed, a reference arrival dropped, a layout file changed after sign-off, a missing IR line, a library without clock gates) and caught all six on these layouts (``handoff-faults: 6 caught, 0 missed``).
