Trial synthesis and the lane count
==================================

The first synthesis of the whole RTL (flat, SS corner, LVT and SLVT cells,
694.4 ps, clock gating of banks of eight bits or more, every register kept)
gave 160,209 cells at LANES = 3, twice the planned 80,000. A synthesis at
LANES = 2 gave about 126,000 cells, and one at LANES = 1 gave 89,862. Each
lane is about 29,700 cells, so one lane is the setting nearest the planned
size, and it is the only one under the roughly 110,000 synthesized cells that
a whole sign-off run fits on this machine. LANES is therefore 1. The RTL stays
parameterized from 1 to 3, and the block then holds 28 macros.

.. table:: Synthesized cells by unit, LANES = 1 (run place-c99fc2c)

   ====================  ======  ==========  ======  ========
   unit                  cells   registers   macros  cell um2
   ====================  ======  ==========  ======  ========
   ``g_lane[0]``         29,763  7,645       8       4,753
   ``u_fast_lane0``      16,631  5,925       0       2,707
   ``u_fast_lane1``      15,230  5,719       0       2,521
   ``u_desc_out``        7,518   1,240       1       1,099
   ``u_line_buffer``     5,274   3,136       15      1,067
   ``u_octave_builder``  4,360   1,556       0       780
   ``u_pix_in``          2,369   979         0       393
   ``u_kp_queue``        2,055   706         1       339
   ``u_link_pipe``       876     584         0       183
   ``u_ahb_regs``        787     360         0       144
   ``u_pattern_table``   479     207         3       84
   rest                  1,320   19          0       83
   total                 86,662  28,076      28      14,153
   ====================  ======  ==========  ======  ========

The detectors are the next largest part. Each holds its word buffers of eight
rows in flops (about 4,096 flops), and the lane's gather window and loader
take 16,100 of its cells. The three-lane figures were taken before the output
stage was reworked, which later took ``u_desc_out`` from 16,600 cells to 7,500.

What was not done: no attempt was made to shrink the units so that three
lanes fit the planned size, and the two-lane figure is an estimate from one
synthesis.
