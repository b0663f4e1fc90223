Floorplan trials at TAPS = 24 and 28
====================================

The floorplan stage was run on copies of the package with TAPS = 24 and 28
(``make floorplan TAPS=24``, ``TAPS=28``), each synthesized afresh, to see that
the script derives the pairs per row, the die and the columns from the tap
count and places every macro legally. TAPS = 16 is the package's own value
and is the placed run (place-taps16.rst).

.. image:: floorplan-taps28.png
   :width: 600

At 28 taps the snapshot needs seven 64-bit words, so fourteen macros stand in
a north row of four pairs and a south row of three, all inside the band::

    floorplan: die 293.760 x 146.880 um, columns 17.388 and 8.532 um, band 263.520 um, 54.1% utilization
    check_floorplan: 14 macros legal, supplies connected

======  =======  =======  =========  ===========  ===============  =======  ============  =========
TAPS    Words    Rows     Cells      Cells um2    Die um           Util.    Columns um    Band um
======  =======  =======  =========  ===========  ===============  =======  ============  =========
16      5        3 + 2    88,153     11,547       241.9 x 121.0    54.7%    20.5, 9.7     207.5
24      6        3 + 3    122,424    15,677       280.8 x 140.4    53.2%    18.2, 8.9     249.4
28      7        4 + 3    135,803    17,287       293.8 x 146.9    54.1%    17.4, 8.5     263.5
======  =======  =======  =========  ===========  ===============  =======  ============  =========

Cell area counts the flops at their scan twins' area. Utilization differs
from 54% by the core height, which is rounded to a multiple of 2.16 um so
that the north row ends flush with the core edge. In every case the band is
far wider than the widest macro row (173.9 um for four pairs), so the die
follows the cell area and not the macros. The plan's concern that four pairs
would not fit between the columns does not arise at the measured size.

The TAPS = 24 floorplan, six pairs in two rows of three:

.. image:: floorplan-taps24.png
   :width: 600

Runtime on 8 threads (TAPS = 28): synthesis 7 min 1 s, floorplan 5 min 8 s,
1.7 GB peak. Neither trial was placed, so density and timing at these counts
were not measured.
