First synthesis and the tap count
=================================

The whole lane was synthesized with the project's flow (``make synth``, ASAP7,
LVT, RVT and SLVT, slow corner) at the planned TAPS = 24 and again at TAPS = 16
(``make synth TAPS=16``, which runs on a copy of the package). Both runs read the
working tree just before the RTL's first commit, whose units are the ones
committed in "Add the full lane RTL"; only the top's port list changed after.

================  ==========  ==========  ========  ==========
TAPS              Cells       Area um2    Flops     Macros
================  ==========  ==========  ========  ==========
24                135,952     20,813      8,445     12
16                98,411      15,658      7,482     10
================  ==========  ==========  ========  ==========

Area includes the macros (344 um2 each). From ``synth_stat.txt``::

    TAPS = 24:  135952 2.08E+04 cells   Chip area 20812.690860
    TAPS = 16:   98411 1.57E+04 cells   Chip area 15658.210760

The legal range is 16 to 28 taps, and the count falls with the tap count, so
16 taps come nearest the planned 50,000 cells and the package now holds
TAPS = 16. The snapshot shrinks to 272 bits in five words, so the lane carries
five macro pairs.

Even at 16 taps the lane is about twice the plan's estimate. Unit synthesis
(Yosys with the kit's cells) shows where it goes. The canceller maps to about
2,500 cells a slice at 24 taps, against the plan's 1,600, because every term is
a 16-bit select with a sign and the 25-term reduction costs about five cells a
full-adder bit. Extracting full adders (FAx1, HAxp5) saved 4% of a slice
(2,521 against 2,621 cells) and chains the carries, so it was not taken. The
adaptation unit forms 8 x TAPS products a clk_half cycle and maps to about
22,700 cells at 16 taps, against the plan's 7,000. The count stays under the
specification's ceiling of 100,000 cells, and the miss against the estimate is
listed in signoff/pending.
