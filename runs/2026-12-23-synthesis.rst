===================================================
First synthesis and the ELEMENTS setting
===================================================

1 Run
=====

Each level was synthesized with flow/lib/synth.tcl (Yosys with read_slang,
SS libraries, Booth multipliers and arithmetic trees, ABC mapped for
delay) and counted against the planned sizes. The counts below come from
synth_stat.txt of the runs at commit c0c2b43's RTL, ELEMENTS = 12 for the
interpolator column and 24 in the final setting.

.. table:: Cells after synthesis against the plan

   ===========  ========  =========  ===========  ==============================
   Level        Planned   Measured   Area (um2)   Note
   ===========  ========  =========  ===========  ==============================
   tuba_gen     25,000    45,705     13,495       includes 7,374 um2 of macros
   tuba_interp  18,000    16,758     18,900       ELEMENTS = 24
   tuba_sfg     10,000    16,272      2,320       top logic and stations
   ===========  ========  =========  ===========  ==============================

The generator is 83% over its plan and the top logic 63% over. Neither was
padded or cut. In the generator about 7,100 cells are flip-flops (the IFFT
delay lines and pipeline, the noise source's hash pipeline and the transpose
write queue), and the IFFT's twiddle multipliers dominate the logic. In the
top logic the gain converter takes about 11,000 cells.

2 ELEMENTS
==========

ELEMENTS was swept over its legal range with the same script.

.. table:: Interpolator cells against ELEMENTS

   ========  =======
   ELEMENTS  Cells
   ========  =======
   12        16,089
   16        16,229
   24        16,758
   ========  =======

Every value stays under the planned 18,000, so the largest, 24, comes
nearest and was taken. An earlier script without Booth multipliers gave
18,306, 18,541 and 18,834, where 12 came nearest. The setting was moved when
the script changed, and the package constant is now read by the model too.

3 Open
======

The generator does not reach the planned 54% utilization in the planned
139 x 140 um core (73.1% at the floorplan), which the placement record
treats.
