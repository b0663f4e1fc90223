Stage C through the clock tree and global routing
==================================================

``make final NUM_CORES=8`` on commit 072120a: the RTL with canceller stage C
(receive latency 8) and the FIFO request from a state bit, at TAPS = 16, and
the flow changes of that commit (scan-mode hold step, slew margin of 20%,
buffers on ``scan_mode``, macro clocks taken from their input registers'
clock gate, the ring chain on port 15). The run was stopped in the first
iteration of detailed routing after 50 minutes, to give its cores to the
next run, which carried the fixes found here. It has no GDS and no sign-off
run.

Setup at SS, as the flow's repair reported it:

=====================  ==============  ===============================
Stage                  WNS             Worst endpoint
=====================  ==============  ===============================
Clock tree, repaired   -67.4 ps        ``frontend.dc_acc[13]`` D
Global route, repaired -88.9 ps        ``frontend.dc_acc[13]`` D
=====================  ==============  ===============================

Global routing ended with no overflow, 890,879 um of wire and 100,551
cells. Hold was met at both corners within the 15 ps margin after 913 hold
buffers at the clock tree, and the scan-mode step repaired 461 endpoints
(worst -46.5 ps on shift paths into canceller flops) with 473 buffers.

The DC accumulator path is logic, not wire: the four errors go through a
five-row compressor, a 17-bit add and the saturation, about 35 cells after
``slicer.dc_error_s7``. The launch clock also reached the slicer 62 ps after
the capture clock reached ``frontend.dc_acc``. With global-route parasitics
and the DC paths left out, every other endpoint had at least -0.5 ps of
slack::

    END frontend.dc_acc n=16 worst=-90.4
    END slicer.dc_error_s7 n=35 worst=-0.5
    END registers.host_data n=32 worst=1.3
    END canceller.slice.output_slice.y_full n=12 worst=1.7
    END tail.fetched_data n=20 worst=2.2

The fix that followed is a DC step register: the four errors are summed in
one cycle and added to ``dc_acc`` in the next (specification, section
"Adaptation and DC tracking"), so DC tracking lags by one more cycle.

The macro clocks came out worse than in run route-taps16-fix. The address
and write data registers of each pair sit behind a functional clock gate
that the placer put in the middle of the band, about 90 um from the pair.
The two buffers from that gate's input net (one at the gate, one at the
macro pin) left the macro clock 129 ps after the ungated enable registers
(``make check-clocks`` on the tree database, placement parasitics)::

    FAIL macros: 10 macros, worst snapshots.g_pair[0].u_active.u_macro 129.0 ps
         from its input register snapshots.g_pair[0].active_we$_SDFF_PP0_ (limit 40)

The fix is in the RTL: the address and data registers now load on every
clk_qtr edge, so they get no clock gate and share an ungated leaf with the
macro's enables, and the hook hangs the macro clock beside that leaf.
