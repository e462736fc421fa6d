Trial synthesis
===============

The first synthesis of the whole block, with four FIR taps, counted about
62,000 cells against the requirements' estimate of 33,000. The FIR tap count
was then set to three, which comes nearer (``pfb_fir`` fell from 7,393 to
5,979 cells in a unit synthesis), and the three-tap window is computed for
its own length of 192 coefficients. The planned size in the specification
was corrected to the count below.

Counts by unit, from the flow's hierarchical statistics before flattening
(``reports/synth_cells.txt``), at commit 1be5a31:

.. code-block:: text

   unit          cells    flops    gates  buffers   ties     area_um2
   u_corr         4032      357     3675        1      6      50338.4
   u_csr          1662      405     1257        0      3      31808.9
   u_fft         21205     1822    19383        3     27     263784.2
   u_fir          5801      283     5518        0      7      64584.1
   u_input         123       52       71        0      1       3128.0
   u_jones       15003      797    14206        0     13     170297.6
   u_output        292       74      218        0      1       5305.3
   u_solver      12212      607    11605        4      2     133144.1
   total         60342     4401    55941        8     63     722673.7

The units over their plan are the FFT (two complex twiddle multipliers of
about 6,700 cells each), the Jones stage (eight 16x12 multipliers) and the
solver (the restructured recurrence, the normalize step and the update
multiplier). The kit has no adder cells, so every adder and multiplier is
built from simple gates, and the flow's delay-oriented ABC script with
Booth multipliers and Kogge-Stone adders, which the timing needs, adds
about a third to the cell count of a plain mapping.

Nothing was padded or cut. The count is not checked against the final
netlist here; sign-off's ``size`` check does that.
