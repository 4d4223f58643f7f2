========
Run log
========

1 Table of runs
===============

Every implementation run that decided something is listed below, oldest
first. Timing is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty, with an ideal clock, because no level has a clock tree yet.
Overflow and DRC count are empty until a level is routed. Utilization is
cell and macro area over core area, measured by scripts/utilization.tcl on
the synthesized netlist at the floorplan.

.. table:: Runs

   ==================  ===========  =========  =========  ==========  ========  ========  ===  ===========  ======================================
   Run                 Level        Stage      WNS (ps)   TNS (ps)    Hold      Overflow  DRC  Utilization  Record
   ==================  ===========  =========  =========  ==========  ========  ========  ===  ===========  ======================================
   place-1             tuba_interp  placement  +0.4       0           n/a       n/a       n/a  52.8%        first synthesis
   place-1             tuba_gen     placement  -38.6      -2,398      -11.7     n/a       n/a  73.1%        generator placement
   place-1             tuba_sfg     placement  -271.1     -19,593     0.0       n/a       n/a  88.0%        top broadcast hop
   place-2             tuba_interp  placement  +0.3       0           -9.3      n/a       n/a  53.3%        first synthesis
   place-2             tuba_gen     placement  -27.7      -77.7       -12.1     n/a       n/a  54.0%        generator placement
   place-3             tuba_gen     placement  -0.6       -0.6        -12.1     n/a       n/a  53.3%        generator placement
   place-2             tuba_sfg     placement  +0.2       0           0.0       n/a       n/a  86.8%        top placement
   ==================  ===========  =========  =========  ==========  ========  ========  ===  ===========  ======================================

Hold is reported before any hold repair. The records are
2026-12-23-synthesis.rst (first synthesis and ELEMENTS),
2026-12-23-generator-placement.rst and 2026-12-23-top-placement.rst.
