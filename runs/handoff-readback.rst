Hand-off views written again from the signed database and read back
===================================================================

``make handoff`` and then ``make handoff-check``, both with ``NUM_CORES=3``,
on commit 2f547a9 from an empty ``build/handoff``. The signed database is the
ECO variant of run route-taps16-closure (``6_final.odb`` with SHA-256
5018c07c…), and the IR and crossing reports were taken from the sign-off run
that gave SIGNOFF PASS on that same database, as its ``report.json`` records.
The read-back used OpenSTA 3.1.0 (``sta``) for the netlist, SPEF and SDC, and
OpenROAD for the LEF and Liberty under the wrapper of ``tests/cases/handoff``.
``make handoff`` took 6.5 minutes and ``make handoff-check`` 4.

Cause and fix
-------------

The mode SDCs set each port budget against a register near the mean clock
arrival, through a helper of this machine's sign-off install that finds that
register only in a session with the tree in place. In any other timer the
helper gives ``-clock`` alone, and the SDC read that way counts the 350 ps and
450 ps budgets from the port edge with ideal clocks. Read back as it stands,
``constraints/func.sdc`` gave::

    FAIL setup func SS: 22.685 ps, signed session 10.184 ps
    FAIL hold func SS: 27.951 ps, signed session 8.868 ps
    FAIL ports func SS: 379 ports, 718 slacks off by more than 0.1 ps, worst 308.4 ps at clk_lane setup

======================  ======================  =====================
OpenSTA at SS           ``func.sdc`` as it is   Hand-off func SDC
======================  ======================  =====================
Worst setup             22.685 ps               10.184 ps
Worst hold              27.951 ps               8.868 ps
Port slacks off         718 of 758              0 of 758
======================  ======================  =====================

``flow/handoff_sdc.tcl`` now reads the signed database, its SPEF and the mode
SDC with the tree flag set, writes the constraints as the session holds them
(``write_sdc``) and writes each port delay that has a reference pin again with
that register's clock arrival added. A ``-max`` delay takes the late arrival
and a ``-min`` delay the early one, for inputs and outputs alike. Taking the
early arrival for an output's ``-max`` first left every output slack 44.6 ps
off (the late minus the early arrival at SS), which the port comparison
showed. The written files hold no reference pin and no ``source``, and each
exception is carried from the session, so a change to the mode SDC's
multicycle lines reaches them unchanged. In a trial on two registers,
``write_sdc`` kept ``-end`` on a hold multicycle and ``-start`` on a setup
one. One file is written for each mode and
corner:

==========  ==============  ===========================  ===========================
Mode        Clock           Reference SS (early, late)   Reference FF (early, late)
==========  ==============  ===========================  ===========================
func        clk_lane        286.9, 331.5 ps              174.8, 200.6 ps
func        clk_ring        159.9, 189.2 ps              90.2, 105.4 ps
scan        clk_scan        286.9, 332.1 ps              177.0, 203.0 ps
==========  ==============  ===========================  ===========================

So the func SDC at SS has ``set_input_delay 681.4515 ... -max`` on
``adc_data[0]`` and ``set_output_delay 18.5485 ... -max`` on the ``dac_data``
pins. The Liberty views are now written from the func SDC of their own corner,
without its driving cells.

SDC, netlist and SPEF
---------------------

Every port's setup and hold slack, and the worst slack, agree with the signed
session to 0.1 ps in both modes at both corners:

==============  ============  ============  =========================  ==============
Mode, corner    Setup         Hold          Sign-off                   Ports off
==============  ============  ============  =========================  ==============
func SS         10.184 ps     8.868 ps      setup 10.184, hold 8.868   0 of 379
func FF         317.169 ps    5.503 ps      setup 317.169, hold 5.503  0 of 379
scan SS         846.082 ps    26.058 ps     setup 846.082, hold 8.038  0 of 379
scan FF         922.742 ps    5.771 ps      setup 922.742, hold 5.503  0 of 379
==============  ============  ============  =========================  ==============

The sign-off column is from the report of the sign-off run of
route-taps16-closure, copied beside the views, and ``runs/signoff.csv`` holds
its setup 0.010184 ns and hold 0.005503 ns. Both are
reproduced. The scan hold figures are not. With the kit's ICG Liberty,
``scan_en`` high disables the CLK to GCLK arc of all 50 clock gates
(``report_disabled_edges``: ``CLK GCLK constant SE=1``, the divider gates
included), and check_setup then counts 4,762 unconstrained endpoints in mode
scan. The sign-off command times from its own copies of the sequential
Liberty files, in which that arc has no condition, and its worst scan hold at
SS is the ``request_fifo.ring_acknowledge`` to ``acknowledge_sync`` path
through ``clocks.qtr_gate``, at 8.0 ps. The hand-off files, the flow's own
sessions and any timer with the kit's libraries leave those registers
unclocked.

The worst paths of each group, from the hand-off timing reports::

    func SS  setup clk_lane  clocks.half_gate.gate/ENA (ICGx2_ASAP7_75t_R)  956.2  946.0   10.2 (MET)
    func SS  setup clk_half  adapter.tap[75]$_SDFFE_PP0P_/D                2244.1 2202.1   42.0 (MET)
    func SS  setup clk_qtr   registers.host_data[52]$_SDFFE_PP0P_/D        4161.4 4109.3   52.2 (MET)
    func FF  hold  clk_qtr   request_fifo.read_binary[0]$_SDFFE_PP0P_/SI    214.4  219.9    5.5 (MET)
    func FF  hold  clk_lane  frontend.x_s2[127]$_DFF_P_/SI                  201.0  206.8    5.8 (MET)
    scan SS  setup           clocks.lane_reset_sync.stages.first_stage/D     963.4  117.4  846.1 (MET)

LEF and Liberty under the wrapper
---------------------------------

Both corners load and link: 379 signal pins in the LEF and the Liberty, 379
wrapper ports, and the instance links to the Liberty cell. ``write_timing_model``
writes VDD and VSS as plain input pins of the cell, so ``flow/handoff.tcl``
declares them again as supply pins. The wrapper check failed on the view of
commit fc9594b, written before that change (``FAIL supplies: VDD, VSS in the
LEF, signal pins VSS, VDD in the Liberty``), and passes on the new one.
The port budgets were timed with the
wrapper's clocks, port delays, drivers, loads and the SDC's global 5% derates
from the hand-off SDC, against the flat slack of the same ports:

===============  ================  ================  ================  ================
Ports            Setup SS          Hold SS           Setup FF          Hold FF
                 (view / flat)     (view / flat)     (view / flat)     (view / flat)
===============  ================  ================  ================  ================
``adc_data``     286.4 / 256.1     47.6 / 28.9       467.2 / 448.0     22.4 / 13.3
``tx_data``      251.8 / 225.1     52.9 / 33.2       358.6 / 339.1     21.6 / 12.9
``burst_*``      249.6 / 223.4     50.5 / 33.5       389.4 / 371.6     14.6 / 7.6
``ring_in_*``    3536.9 / 3476.7   156.9 / 137.0     4148.2 / 4118.4   69.2 / 58.6
``dac_*``        362.1 / 357.6     107.5 / 93.4      486.1 / 487.2     56.0 / 45.6
``dec_*``        177.6 / 172.6     171.3 / 159.0     346.9 / 347.5     91.4 / 82.1
``ring_out_*``   4554.2 / 4549.0   76.2 / 65.5       4626.5 / 4623.9   35.3 / 30.3
===============  ================  ================  ================  ================

Output setup lies within 5.2 ps, but every hold and every input setup reads
5 to 60 ps optimistic, so the check fails against its 5 ps bound at both
corners (a listed miss). ``write_timing_model`` leaves the SDC's derates out:
the SS view written from the SDC without its ``set_timing_derate`` lines is
the same file byte for byte. The global derate in the wrapper then restores
the output delay arcs but not the scalar setup and hold arcs of the inputs.

Reports beside the views
------------------------

``build/handoff/reports`` holds the four timing reports, the IR reports of
both nets with their worst 20 nodes, the feed points and the crossing
report::

    VDD  Worstcase IR drop: 1.27e-02 V   Percentage drop: 1.82 %   snapshots.g_pair[4].u_active.u_macro (136.57, 12.96)
    VSS  Worstcase IR drop: 1.22e-02 V   Percentage drop: 1.74 %   snapshots.g_pair[0].u_last_good.u_macro (98.14, 109.78)
    crossings: 6,100 in mode func, 6,080 qualified (FIFO words), 18 synchroniser, 2 reset

Views and sign-off
------------------

The LEF and both Liberty files in ``views/`` are byte for byte the ones this
run wrote, and ``signoff run signoff/purslane_lane.toml --only rebuilt``
passed them (``0 entries differ``). With ``build/handoff/purslane_lane_ff.lib``
moved away it failed with ``there is no file
build/handoff/purslane_lane_ff.lib``, so a sign-off run needs ``make handoff``
first.

Seen failing and not checked
----------------------------

``make handoff-check`` exits 2, because the wrapper budgets miss their bound.
Its two bad inputs failed as they must: the mode SDC read as it stands
(above) and a wrapper without ``scan_en`` (``FAIL wrapper: 378 wrapper
ports``). Not checked: the LEF in a chip-level router, the GDS beyond the
copy (the sign-off DRC and LVS judged it), a TT view, and mode scan with
clock gate arcs enabled in the hand-off timer.

Views of run route-taps16-clean
-------------------------------

``make handoff`` and ``make handoff-check`` were run again on the ECO
database of run route-taps16-clean (flow of commit ef6bb06), and views/ now
holds the LEF and Liberty written from it. The mode SDC on the hand-off
netlist and SPEF gave the signed session's slack in both modes (func SS
setup +9.696 ps, func FF hold +4.617 ps, scan FF hold +5.675 ps, every port
within 0.1 ps). Three items failed:

- func FF hold against runs/signoff.csv: the file's hold figure (-3.712 ps)
  is the worst of both modes, from mode scan, so the comparison is of
  different modes. The read-back script must take the figure per mode.
- Scan FF hold reads +5.675 ps here and -3.712 ps in sign-off, on 49 paths
  from ``ring_in_flit`` into the request FIFO words. This is the clock gate
  Liberty difference described above, and it is why the closing ECO's
  scan-mode session left those paths unrepaired.
- The wrapper's port budgets are 6 to 27 ps optimistic against the flat
  block, as before (the Liberty writer leaves out the SDC's derates).

Views of run route-taps16-release
---------------------------------

``make handoff handoff-check NUM_CORES=4`` on commit d9a926e, on the ECO
database of run route-taps16-release, with the views written into a folder
of their own and the IR and crossing reports taken from that database's
record run. Mode scan is now timed in the hand-off sessions and in the
read-back with the library copies whose clock gate arc holds with
``scan_en`` high (``purslane_lane_scan_ss.libs`` and ``_ff.libs``), and each
mode's worst setup at SS and hold at FF is compared with the same mode's
item in the sign-off report (``scripts/signoff_slack.py``)::

    PASS setup func SS sign-off: 11.084 ps, sign-off 11.084 ps
    PASS hold func FF sign-off: 5.482 ps, sign-off 5.482 ps
    PASS setup scan SS sign-off: 784.036 ps, sign-off 784.040 ps
    PASS hold scan FF sign-off: 1.320 ps, sign-off 1.320 ps
    readback purslane_lane_func_ss, _func_ff, _scan_ss, _scan_ff: all passed (379 ports each within 0.1 ps)

Both modes now reproduce sign-off, scan hold included. The two bad inputs
failed as they must (the mode SDC read as it stands: ``FAIL ports func SS:
720 slacks off``; the wrapper without a port: ``FAIL wrapper: 378 wrapper
ports``). ``scripts/signoff_slack.py`` failed on a report without the slack
check (``holds no slack check``). The LEF and Liberty load and link at both
corners, and the wrapper's port budgets are still 5 to 47 ps optimistic
against the flat block (for example ``adc_data`` setup 419.6 against
395.6 ps at SS, ``burst_*`` hold 16.6 against 5.5 ps at FF), so
``make handoff-check`` exits 2 on that listed miss alone.
