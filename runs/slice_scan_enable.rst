Scan enable in the flow's timing
================================

The functional SDC holds ``scan_en`` low by case analysis, as sign-off reads it. The flow frees it
again (``unset_case_analysis`` in ``flow/common.tcl``) so that the shift paths, from each flop's QN
to the next flop's SI, are timed and get hold repair once the clock tree is built.

Free at the core period, ``scan_en`` becomes the worst path of the slice. The timing-driven
placer buffers its net, which reaches all 7,197 scan flops and the clock gates, as a long chain,
and ``repair_design`` leaves the chain as it is. On the fourth placed slice's global placement,
the last SE pin sees ``scan_en`` 2,874 ps after the clock edge. ``scan_en`` changes only between
shift and capture, at the 10 ns shift pace, so the flow gives paths from it ten core cycles
(``set_multicycle_path -setup 10`` and ``-hold 9``) and leaves it free otherwise. Sign-off never
times it, since it is a constant in both modes.

=================================== ============ ============
``slice_gp_4``, SS, ideal clock     WNS          TNS
=================================== ============ ============
``scan_en`` free, no multicycle     -1,958 ps    -5,154 ns
``scan_en`` free, ten cycles        -114 ps      -53.4 ns
``scan_en`` held at 0               -114 ps      -53.4 ns
=================================== ============ ============

Without the multicycle, the placer's net weights and ``repair_timing`` spent their effort on the
SE pins: in the earlier scratch trial ``repair_timing`` made no headway on them in ten minutes.
The same trial showed that the flow had not applied the platform's cells to avoid, so
``buffer_ports`` had used ``HB3xp67``. The flow now sets the platform's ``DONT_USE_CELLS`` list,
with ``DFFHQx4``, in every OpenROAD session.
