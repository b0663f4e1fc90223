Clock tree trials: SLVT buffers, the pin buffer and scan_en at placement
=======================================================================

The routed lane of run route-taps16-closure missed the clk_lane insertion
target by 3.0 ps (353.0 ps against 350 ps at SS), and its global routing
spent 50 minutes repairing 12 nets. We judged the fixes at the clock tree
stage and at global routing, starting each trial from the placement of that
run's base variant (``3_place.odb``) with the tree hooks of the trial and
4 threads. The figures are from ``scripts/check_clocks.tcl`` at SS on each
trial's ``4_1_cts.odb``, with placement parasitics and clock wires estimated
on M5 (``CHECK_SPEF`` empty, ``CHECK_CLOCK_LAYER=M5``). That estimate read
364.4 ps where the routed and extracted base read 353.0 ps, so it is about
11 ps pessimistic for this tree.

Where the latency went
----------------------

On the routed ECO database of run route-taps16-closure the latest clk_lane
register (``tail.fetch[0].bank_data[164]``) is behind a functional clock
gate, and the latest ungated one (``canceller.slice[3].output_slice.partial[4][10]``)
is 2.1 ps earlier. Their clock paths at SS, by segment:

==================================  ==========================  ==========================
Segment                             Latest register, gated      Latest ungated register
==================================  ==========================  ==========================
Pin to root                         26.8 (port net)             51.3 (port net to the
                                                                builder's root buffer)
Trunk                               46.4 (trunk BUFx12)         244.0 (root buffer and five
                                                                H-tree levels)
Gate group                          184.0 (six delay stages,    none
                                    feed BUFx12), 35.0 (ICG)
Leaf                                59.4 (two levels), 1.4      54.6 (leaf BUFx12), 1.1
Total                               353.0                       350.9
==================================  ==========================  ==========================

The tree builder makes an H-tree of seven BUFx12 levels from the west pin
to the east column, about 40 ps a level in LVT at 0.63 V. No clk_lane
balance buffer was added in that run (the mean of clk_lane was 5 ps above
the divided clocks'), so clk_lane was not padded at its root. The gate group
took six delay stages to come within the feed adjustment's tolerance of
+5 ps above the ungated registers, and nothing pulled it back.

Trials
------

=========  =================================================================
Trial      Change from the flow of run route-taps16-closure
=========  =================================================================
t0         none, to check that the stage repeats (it gave the same tree log)
tbig       builder root BUFx24 and tree BUFx16f, LVT
tslvt      every clock buffer SLVT BUFx12
tslvt2     SLVT, gate groups in a 15 ps window with BUFx2 stages and pulled
           back when late, scan_en free for the placement repair
tslvt3     tslvt2 and one buffer at the pin for every root load but the
           divider gates
=========  =================================================================

At SS, ps, from the clock tree stage (limits: 350 clk_lane, 420 divided, 80
skew and crossing, 30 clk_half to clk_qtr, 40 macro pin):

==============================  =====  =====  =====  ======  ======
Figure                          t0     tbig   tslvt  tslvt2  tslvt3
==============================  =====  =====  =====  ======  ======
clk_lane latest                 364.4  334.6  309.7  314.5   309.7
clk_lane earliest               323.5  304.7  276.7  280.7   278.8
clk_half latest                 378.3  345.6  303.5  339.5   302.8
clk_qtr latest                  379.6  355.8  312.0  349.0   311.4
Skew clk_lane                   40.9   30.0   33.0   33.8    31.0
Crossing clk_lane to clk_half   54.8   37.2   26.8   58.8    24.0
Crossing clk_lane to clk_qtr    55.2   45.3   31.5   64.9    29.2
clk_half to clk_qtr             19.3   32.6   19.4   16.4    15.5
Macro pin to input register     15.2   40.7   19.7   11.3    11.3
==============================  =====  =====  =====  ======  ======

Larger trunk buffers took 30 ps off clk_lane, but the divided trees then
missed the clk_half to clk_qtr and macro pin targets. SLVT buffers took
about 55 ps off every clock and met every target. In tslvt the clk_lane
balance step added one BUFx12 at the pin (the divided clocks' mean was
12.7 ps later), and that buffer lifted the long wire to the register tree's
root off the port net, so the divided clocks' mean dropped from 289.3 ps to
263.4 ps. In tslvt2 the difference was 11.2 ps, no buffer went in, and the
port net kept its 23 fF, so both divided clocks came out about 35 ps after
clk_lane at the crossings. tslvt3 therefore always puts that buffer in, and
clk_lane then needs no padding at all (means 274.7 ps against 263.1 ps).

The latest clk_lane register of tslvt3, again behind a gate, by segment:
port net 9.8, pin buffer 29.7 and trunk buffer 29.9, seven BUFx2 delay
stages 127.6 and feed BUFx12 28.2, ICG 31.6, two leaf levels 51.7 and the
pin 1.1, 309.7 ps in all. An SLVT BUFx2 stage measured about 17 ps, not the
12 ps first assumed, so the flow's window is 20 ps, wider than one stage.

Global routing with scan_en buffered at placement
-------------------------------------------------

The 423 buffers of the repair after global routing in run
route-taps16-closure were put on 12 nets. We found them by comparing the
instances of ``4_cts.odb`` and ``5_1_grt.odb`` of the base variant and
tracing each new load_slew and wire buffer back to its first old driver:

- ``scan_en``, from its port: 409 buffers;
- ``net9221``, ``_004059_`` (from ``tail.window_s3[33]``) and ``_002514_``
  (from ``canceller.tap_copy[162]``): 2 buffers each;
- ``net8099``, ``net8080``, ``net12494``, ``net11288``, ``net10978``,
  ``net10869``, ``_021725_`` and ``_019836_``: 1 buffer each.

``scan_en`` is under case analysis in both modes' SDC, so the placement
repair never buffered it, while the flow times it from the clock tree on.
The flow now releases its case analysis before the repair after global
placement (``flow/before_resize.tcl``). In trial pscan that repair put 450
buffers on 22 nets in 58 s. Global routing of tslvt2 from that placement::

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.
    Took 43 seconds: repair_design -verbose -cap_margin 10 -slew_margin 20

The whole global routing stage took 13 min 3 s against 59 min 57 s, with no
overflow, and its timing repair ended at +0.034 ps of setup with 242 hold
buffers.

Not checked here: routing and extraction of the new tree, mode scan, and
the FF corner of the clock checks. The tree stage of the clean run gives
those.
