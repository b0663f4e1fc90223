=============
Design review
=============

The plan of ``purslane_lane`` was reviewed against the requirements before
design work began, and every fault below was shown with a concrete case. R1
to R8 are the review's findings. R9 to R13 came up while the specification
was written, and each changed it. R14 to R19 came from a second reading of the
plan against the requirements, and each changed the design or, for R17,
confirmed it. R20 to R22 were known weaknesses and a difference between the
model and the RTL, each now fixed. The last column names the testbench runs
and flow runs that cover each fix, and says where a case is not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writes stream to the node and ``rst_lane_n`` falls. The lane side is in
       reset within about 3 ns, but the ring node sees it only after its
       clk_ring synchronizer, 20 to 30 ns later. Requests taken meanwhile,
       those in both FIFOs and the one executing are dropped without a
       response, so the host waits forever.
     - High
     - Every request taken gets exactly one response. On the synchronized lane
       reset the node sends the responses it holds, nacks the other
       outstanding requests in arrival order and nacks new ones until the lane
       side is out of reset. The FIFO halves are realigned by a handshake, and
       the minimum reset lengths are derived from it.
     - Bench run ring_reset: lane resets of 3, 8 and 45 cycles in mid ring
       traffic at stepped clk_ring phases, counting one response per
       request.
   * - R2
     - With the lane side taking about 12 ns per request, a nacked request is
       followed by one that is taken, so a command runs with stale data and a
       read issued after a write can return the old value.
     - High
     - The host keeps at most four requests outstanding and the node counts
       them in clk_ring. A fifth is nacked and sets the sticky overrun bit.
       After any nack the node nacks every later request until the host's
       resend arrives with nothing outstanding (R18 replaced the earlier rule,
       which ended the nacks once the older responses had left).
     - Bench run ring_order: more than four outstanding, order of the results
       after resending.
   * - R3
     - From zero taps a link with echo offset 256 gets at most nine clk_half
       updates in one preamble, fails the quality test and is restored from
       the cleared last-good copy on every later burst, so it never
       converges. A host-written echo offset in the active copy is lost the
       same way.
     - High
     - The active copy is restored unless it is marked diverged, and
       last-good is written only when the quality test passes. Changed from
       the plan, which wrote a host's offset to both copies: the macros have
       no write mask and each pair shares its write data, so this is served
       by copy code 2 (both) and by taking the offsets only from the active
       copy at every restore.
     - Bench runs adapt (one link converges over several bursts from a
       cleared snapshot) and diverge (forced divergence falls back to
       last-good).
   * - R4
     - Adaptation, DC tracking and the error statistics follow
       ``burst_train`` at the port, so they use five guard words and miss the
       last five training words. The save is written before the last updates
       reach the accumulators, and a ``burst_load`` just after a training-only
       burst restores the next link first, so the save writes the wrong taps
       into the old link.
     - Medium
     - The burst flags travel with the samples and gate adaptation at the
       error register. The save is requested 12 cycles after ``burst_train``
       falls, and a restore waits for an owed save. A burst whose restore has
       not reached the tap copies is late: sticky bit, no adaptation, no save.
       The specification derives the lead and the spacing.
     - Bench run bursts: leads of 0 to 24 cycles, and a training-only burst
       followed at once by a load for another link.
   * - R5
     - After a 6-word transmit burst the tail words of the burst before are
       replayed. After a lane reset the tail flops replay 00 (level -3). An
       echo offset below TAPS - 1 (23 at the planned 24 taps) needs tail
       symbols that are no longer kept.
     - Medium
     - A valid bit per tail word, cleared by the lane reset and by the first
       word of each transmit burst. The echo offset runs from TAPS - 1 to 511,
       and smaller values are raised.
     - Bench runs tail and replay: short transmit burst, first burst after a
       lane reset, offsets TAPS - 1 and 511 and one raised to TAPS - 1.
   * - R6
     - With 38 um and 34 um columns the band (134 x 60 um) starts at 64% and
       reaches 69 to 79% after scan and repair, with about 1,300 east-west
       wires through its middle, while the columns sit near 22%.
     - High
     - The columns are sized to their contents at the density of the band's
       free area and the band takes the rest, with the macro rows centred on
       it. The cell
       estimate is raised to 7,200 to 9,000 um2 and the outline follows the
       measured area.
     - Trial placement run place-taps16: the band middle at 0.56 density
       (0.72 in its fullest 5 um square), no overflow in the trial route,
       M2 at 80% in the band middle.
   * - R7
     - From TAPS = 25 the snapshot needs seven words, so seven pairs, and at
       TAPS = 28 four pairs (173.8 um) don't fit between the planned columns.
     - Medium
     - The floorplan script derives the pairs per row (four north and three
       south for seven), the die and the columns from TAPS and the measured
       area.
     - Floorplan stage at TAPS = 16, 24 and 28 with legal macro
       placement (runs floorplan-taps28 and place-taps16).
   * - R8
     - At FF a scan flop and five BUFx2 give 107 ps, so the macro clock may
       trail its input registers by only 47 ps while clk_qtr allows 80 ps of
       skew. clk_half and clk_qtr may differ by 160 ps at the save registers,
       which would need about nine buffers per bit on 384 bits.
     - Medium
     - Both divider gates share a root, and clk_half and clk_qtr are built
       within 30 ps at the save and restore registers. Each macro clock pin
       hangs on the leaf of its input registers, within 40 ps.
     - Routed run route-taps16-closure with the skew script: clk_half to
       clk_qtr 28.2 ps at those registers and macro pin to input register
       23.7 ps at SS (16.8 and 11.3 ps at FF), both met; 519 hold buffers
       on the 375 macro input nets, at most 4 on one net. The first routed
       run (route-taps16) had missed both (88.1 and 99.1 ps).
   * - R9
     - A cleared snapshot holds err_mean 0. Its first training burst ends with
       err_mean above that start, so the save marks it diverged and every
       later restore takes the cleared last-good copy, which is the case of R3
       again for every link that the clear command started. The average also
       ramps up from 0 over a short preamble, reads low and can pass the
       quality test.
     - High
     - The clear writes err_mean 4095, the largest value, which stands for no
       measurement yet. A cleared link's first saves are then marked diverged
       only for a saturated tap, and its average comes down burst by burst.
     - Bench run registers: a link trained from a cleared snapshot, with
       good, diverged and its last-good copy checked against err_mean 4095.
   * - R10
     - A lane reset zeroes the lane half's pointers at once, while the ring
       half sees the reset 20 to 30 ns later. Meanwhile its synchronized
       write pointer of the response FIFO goes backwards, which reads as up to
       four new entries, and stale responses leave. A ring reset does the same
       to the request FIFO, and the lane side can run a stale request again,
       a clear command for example.
     - High
     - Either reset starts a four-phase handshake led by the lane half. Both
       halves hold their pointers first, the ring half zeroes its own on the
       lane half's request and answers, and the lane half zeroes its own on
       the answer, so neither moves while the other is running. The ring
       node nacks until its half is back in traffic.
     - Bench runs ring_reset (lane resets in mid ring traffic) and resets,
       both seeds (ring reset alone in mid traffic, counting the requests
       executed).
   * - R11
     - The MAC breaks the spacing and the next ``burst_rx`` rises before the
       last burst's save is granted. The new burst sets the owed flag that is
       already set, so the first grant clears it and the new burst adapts but
       never saves, and the first save can take some of its updates.
     - Low
     - A burst whose rx flag reaches S1 while an earlier burst's save is owed
       is late, like one whose restore is not in place: sticky bit, no
       adaptation, no save. Since R16 such a burst is also late because its
       restore has not reached the tap copies.
     - Bench run bursts: late flag for leads of 0 to 24 cycles, and case
       spacing of the model, in which one burst rises six cycles after the
       training before it and one in the last cycle before that training's
       save is granted. Both set the late bit, adapt nothing and save
       nothing, and a burst in the first cycle after the grant is on time.
   * - R12
     - The node ORs the overrun bit into a read of STATUS as the response
       leaves. A read taken while the bit is set, followed by a write that
       clears it, returns 0, so the host clears an overrun that it never saw.
     - Low
     - The node samples the bit when it takes the read and carries the sample
       with the outstanding request.
     - Bench run ring_order: every STATUS read is checked against the overrun
       bit at its taking, in rounds with more than four requests in flight
       and clearing writes among them.
   * - R13
     - Two trained bursts of one link without a ``burst_load`` between them
       both save train_count + 1 of the one restore, and the second compares
       its err_mean with the value restored before the first burst.
     - Medium
     - Superseded by R16 and R15. A burst without a restore of its own is
       late and saves nothing, and divergence is judged within one training,
       so no save depends on an earlier save's figures.
     - Bench run bursts, case spacing of the model: a burst without
       ``burst_load`` after a save is late and saves nothing. A training whose
       error rises halfway is marked diverged and the next restore takes
       last-good.
   * - R14
     - The host changes a link's echo offset by reading the active word that
       holds it, changing the field and writing the word back. A save of the
       same link granted between the read and the write is partly undone.
       At TAPS = 16 that word also holds taps 13 to 15, the DC offset and
       err_mean, so the active copy ends with new taps in four words and old
       ones in the fifth.
     - Medium
     - Snapshot command 4 writes the echo offset of the link in SNAP_SELECT
       from SNAP_DATA_LO[8:0], raised to TAPS - 1 from below. The store reads
       the active copy and writes back only the bits of O at the next grant,
       with no other grant between the two. The last-good copy is never
       touched. The command field widens to [2:0].
     - Bench run registers: a diverged active copy beside a sound last-good
       copy, an offset raised from 3, copy and word fields that point
       elsewhere, the next restore, and a command during a clear. A trained
       burst is repeated with the command sent at steps from its training to
       after its save, and the active copy must end as the reference save
       with the new O. A lane reset is stepped across the command.
   * - R15
     - A link restored with a low err_mean, such as a host-written snapshot
       with err_mean 0 or a converged link whose echo has changed, ends its
       next training above that value even when the error fell through the
       burst. The save is marked diverged and every later restore falls back
       to last-good, so the link never keeps its progress.
     - High
     - Divergence is judged within one training. err_mean restarts from the
       first update with a training term, err_start is the mean of the first
       four updates and err_end the mean of the last four, and a save is
       marked diverged for a saturated tap or, after at least four updates,
       for err_end above err_start. err_end replaced the final err_mean in
       this comparison, because err_mean lags by about 16 updates and marked
       a short training whose error fell early as diverged.
     - Bench run diverge: trainings whose errors the bench computes (no tail,
       DC tracking off), falling from a stored err_mean of 0, rising from
       4095, of three and four updates, and a nine-update preamble whose
       error falls after its first update, which must not be diverged,
       followed by restores that must take the right copy. The diverge case
       still ends on a saturated tap. The run ends with the clamp case, in
       which tap 4 clamps at the top with step 14 and one later term brings
       it down exactly onto a tap boundary, so the saved tap shows every bit
       of the clamp value.
   * - R16
     - A burst without a restore of its own, because its ``burst_load`` came
       while ``burst_rx`` was high or a lane reset fell between
       ``burst_load`` and ``burst_rx``, trains the taps left by the previous
       link on the new link's echo and saves them into the previous link.
     - High
     - A flag loaded is set when a restore's taps reach the tap copies and
       cleared by the lane reset and at the end of each burst. A burst whose
       rx flag reaches S1 with loaded clear, a restore pending or an earlier
       save owed is late: sticky bit, no adaptation, DC tracking, err_mean
       update or save. Every burst that trains needs its own
       ``burst_load``.
     - Bench run bursts: a ``burst_load`` for another link in the last cycle
       of a trained burst, and a lane reset 2, 10 and 20 cycles after
       ``burst_load``. The next burst is late, decides with the taps and DC
       offset it started with and saves nothing, into its link or link 0.
   * - R17
     - A lane reset clears the lane half's FIFO pointers before the ring half
       has seen it, so the ring half's copy of the response FIFO's write
       pointer steps back and it sends a stale response.
     - High
     - None needed. The lane half already freezes its pointers on a lane
       reset and zeroes them only after the ring half has answered the
       handshake (R10).
     - A checker bound into both FIFOs on RTL runs (ring_reset, resets seed
       4): a pointer of either half returns to zero, other than by stepping,
       only while the other half is out of traffic. It fails on a copy of the
       FIFO that zeroes the lane half at once on a lane reset. Bench run
       ring_reset: a lane reset stepped across a write with one to seven
       responses sent since the last reset, one response each.
   * - R18
     - The node nacks a request in the last cycle of a lane reset's FIFO
       handshake and takes the next three, as nothing older is outstanding.
       When the nacked one is the SNAP_SELECT write of a snapshot word, the
       data and command writes run with SNAP_SELECT at its reset value and the
       word lands in link 0.
     - High
     - Kinds 6 and 7 start a resend. After any nack the node nacks every
       request until one of kind 6 or 7 arrives with nothing outstanding, and
       outside that state takes them as a read and a write. The host resends
       from its earliest nacked request with that kind.
     - Bench run ring_order: four snapshot writes stepped one clk_ring cycle
       at a time across the end of a lane reset's nacks, all four nacked once
       the first is, and the resend landing in its own link with link 0
       untouched. Rounds in which the host resends at once must see its
       early resends nacked. Every run's host resends with kind 6 or 7.
   * - R19
     - The host writes a new echo offset for a link while the MAC trains it.
       The save then writes back the O that the restore loaded, so the
       acknowledged write is lost.
     - Medium
     - The save takes O from its own register, loaded by the restore and by
       an echo offset command for the loaded link. The running burst keeps
       its restored O. The trained DC offset is still saved, and a plain word
       write to the loaded link is overwritten by its save.
     - Bench run registers: the command sent while the repeated burst trains
       leaves the new O after the save, with the reference burst's decisions
       and taps, so the replay did not change. A command for another link
       leaves the save's O alone.

   * - R20
     - A lane reset with nothing outstanding and no request during the FIFO
       handshake sent no nack, so the node stayed out of the nack state. A
       host sequence that straddled the reset ran on registers at their
       reset values, with no sign on the ring.
     - Medium
     - Every lane reset that the node sees puts it in the nack state, so the
       host's next plain request is nacked and the host resends its whole
       sequence. One host per node, the first request after power-up and
       after a nack of kind 6 or 7, and the loss of acknowledged writes at a
       lane reset are the host's contract in the interface.
     - Bench run ring_reset, reset nack cases: a write to QUALITY, a lane
       reset of 3 and of 45 cycles with nothing outstanding, then a plain
       read and a plain write that must be nacked and a resend that reads
       the reset value. Fails on the RTL before the change (15 errors).
   * - R21
     - The divergence comparison had no margin. In a training whose error
       no longer falls, such as a converged link, noise in the last four
       updates lifted err_end one step above err_start, and with a failed
       quality test the next restore fell back to last-good.
     - Medium
     - A save is marked diverged for err_end above err_start + (err_start
       >> 3) + 4, one eighth of the start value plus one ADC LSB.
     - Bench run diverge, margin cases: averages ending in 60 and 40 from
       20, noise of one and two steps, both sides of the margin from 20 and
       from 0, with LAST_SAVE and both copies checked. Fails on the RTL
       before the change (10 errors).
   * - R22
     - The reference model let a receive window see the transmit word
       presented in the same cycle, and the RTL did not. Outside the MAC
       contract, untested.
     - Low
     - The specification says that the window of receive word n sees
       transmit words up to the cycle before it, and the model forms the
       window before the cycle's transmit word enters the tail.
     - Model self-checks (the old model fails them) and bench run replay,
       replay edge cases: the last transmit word in the cycle before the
       first receive word is seen, one in the same cycle is not.

Review of the routed lane
=========================

The routed lane of run route-taps16-closure was read against the
requirements as for a hand-off, by reading the constraints, the flow, the
own checks, the run records and the README. Each finding was checked
against the files.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The tap broadcast paired ``set_multicycle_path 2 -setup`` with
       ``set_multicycle_path 1 -hold`` and no ``-end``, so the hold
       multiplier counted clk_half periods and the hold check landed a
       clk_lane cycle before the launching edge (+1,152.9 ps of hold at SS on
       all 960 endpoints).
     - High
     - Both lines carry ``-end``. The synchronous path report prints each
       multicycle group's setup and hold edges, fails on a hold edge before
       the launching edge and ties the enable by tracing it in the netlist.
     - Run sync-paths-hold-edge: hold +152.9 ps at SS and +56.0 ps at FF at
       the launching edge, and the ``-start`` case
       (multicycle_hold_start) rejected. The clean run repairs hold against
       the corrected lines.
   * - H2
     - ``make signoff`` did not rebuild the signed result. On a clean
       checkout the ECO's first step stopped for lack of the base database,
       no own check ran, and the signed ECO session was finished by hand
       after its script changed during the run.
     - High
     - The ECO depends on the final stage, and ``make signoff`` runs the
       feed points, the command and every own check, fails if one fails and
       gathers their figures in runs/own-checks.txt.
     - Run route-taps16-clean, one ``make signoff`` from an empty build
       folder on a clean commit.
   * - H3
     - clk_lane insertion read 353.0 ps against 350 ps. The latest register
       sat behind a gate group with six delay stages inside a tolerance of
       +5 ps, and the LVT tree from the west pin took seven levels of about
       40 ps.
     - Medium
     - SLVT clock buffers, one buffer at the pin that keeps the long root
       wire off the port net, gate groups within 20 ps below the ungated
       registers in stages of about 17 ps and pulled back when late.
     - Run tree-taps16-slvt: 364.4 to 309.7 ps at the tree stage with every
       clock target met, and the latency budget by segment before and
       after. Run route-taps16-clean for the routed figures.
   * - H4
     - signoff/pending held one row while the README listed four open
       items. Several README figures named no run record, and figures that
       rest on the typical-only SRAM view were not marked as estimates.
     - Medium
     - pending and the README list the same items with their figures, every
       README figure names its run, and figures that rest on the SRAM view
       are marked as estimates.
     - The README read against runs/ after run route-taps16-clean.
   * - H5
     - Both SDC files source a helper of the machine's install, and their
       port budgets take the mean register arrival only inside the block's
       own session, so an integrator's timer would count the budgets from
       the port edge. No hand-off view was read back.
     - Medium
     - Each mode's constraints are written from the signed session with the
       references resolved, and every view is read back with a tool.
     - Run handoff-readback.

Findings of the clean run
=========================

Run route-taps16-clean, the first ``make signoff`` from an empty build
folder, missed three items (C1 to C3), and run route-taps16-scanlib, which
fixed them, missed two more (C4 and C5). Each was traced to its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Sign-off read hold in mode scan at FF of -3.7 ps on 49 inputs into
       the request FIFO words. The hold repair after the tree read the
       kit's clock gate Liberty, whose CLK to GCLK arc is off with SE at 1,
       so every register behind a gate was untimed there in mode scan, and
       only the closing ECO's delay chains, sized to 5 ps on estimated
       wires, met those paths; routing took them below zero.
     - High
     - Every session that times mode scan (the hold repair after the tree,
       the ECO's chains, the hand-off reports and their read-back) reads
       copies of the sequential libraries with that arc's condition taken
       off, as sign-off times them. The chains are sized to 10 ps.
     - Run route-taps16-scanlib: at the tree stage the repair found 935
       endpoints under its 8 ps margin (-37.0 ps worst) and put in 671
       buffers, where the kit's libraries showed none, and sign-off read
       +1.3 ps of scan hold at FF.
   * - C2
     - clk_half to clk_qtr at the macros read 31.3 ps against 30 ps. The
       macro feed choice added a delay stage only when a clock pin was more
       than 15 ps before its earliest input register, and one macro stayed
       13.7 ps early at the tree stage.
     - Medium
     - Delay stages of about 17 ps go in while a macro pin is more than
       half a stage (8 ps) early, as many as round the gap.
     - Run route-taps16-scanlib: clk_half to clk_qtr 28.6 ps at SS.
   * - C3
     - The ECO's detailed routing left 391 violations. The router had
       stopped on a pin without an access point (DRT-1231) while converging,
       and a second ``detailed_route`` in the same session stayed at 391
       from its seventh iteration to its 64th.
     - Medium
     - The ECO writes its database after global routing, and detailed
       routing runs in a session of its own, started again from that file
       with the named net's wires off when the router stops on DRT-1231. The
       ECO fails on any violation left.
     - Run route-taps16-scanlib: the first session stopped on DRT-1231 on a
       net that the ECO had kept, and the second, with that net's wires
       off, converged to 0 violations.
   * - C4
     - Run route-taps16-scanlib missed the slew limit on two delay cells of
       ECO chains (0.327 ns at SS against 0.32 ns). Each chain went in at
       the location of its endpoint's instance, which for a macro data input
       is the macro's origin, about 35 um from the pin, and the ECO's
       estimate of the new wire read no miss.
     - Medium
     - Each chain goes in at its endpoint's pin, in the trial session and
       in the ECO.
     - Run route-taps16-release: no pin over the slew limit, the worst
       0.296 ns at SS.
   * - C5
     - The fault widen_tap_multicycle ran its command on a copy of the
       project without the signed database and SPEF, which a copy of a
       project over 3 GB leaves out, so its clean copy failed and the fault
       was not judged.
     - Low
     - The fault names the two files it needs.
     - Run route-taps16-release: the fault is caught (``FAIL
       exceptions`` from the synchronous path report).

Review of release 1.0
=====================

Release 1.0 (commit f19c939, run route-taps16-onepass) was read as a chip
team reads a hand-off: constraints, hand-off views and their generators,
integration notes, ECO scripts and run records. The constraints held; the
faults lay in what the chip team receives (V1 to V6). Run handoff-bound wrote
the views again with the fixes on the database of route-taps16-onepass, and
run route-taps16-v11, release 1.1, built them from an empty build folder
byte for byte the same inside one ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - ``write_timing_model`` leaves the SDC's 5% derates out, writes the
       inputs' setup and hold as scalars and gives each output one
       clock-to-output arc, which the chip takes for hold as well. Under
       the wrapper the views read 5 to 47 ps kinder than the flat block
       (``burst_*`` hold at FF 16.6 against 5.5 ps), and ``make
       handoff-check``, which failed on it, was not part of ``make
       signoff``.
     - High
     - ``flow/handoff_bound.py`` moves every port arc of the model until
       the wrapper reads each port's flat slack less 0.5 ps, in two passes:
       input constraints by the difference, output arcs by the difference
       over the chip's derate. Each corner has a late view and an early
       view (``purslane_lane_ss_early.lib``, read with ``-min``), since a
       timer takes one of two parallel arcs and one arc cannot bound both
       setup and hold of an output. The wrapper check fails on any group
       kinder than the flat block and lists one more than 10 ps
       pessimistic; ``make signoff`` runs it. The tree arcs are explained
       in the integration notes.
     - Runs handoff-bound and route-taps16-v11: every group 0.5 ps below
       the flat block at SS and FF, setup and hold; the model as written
       fails the check (``adc_data*`` setup 14.2 ps kinder at FF).
   * - V2
     - The scan library lists named the copies of the sequential libraries
       in the build's objects folder, which the hand-off folder did not
       hold; with the kit's files 4,762 endpoints are untimed in mode scan.
     - High
     - The copies go into the hand-off folder's ``libraries/`` and the
       lists name them relative to the folder. The read-back runs on a copy
       of the hand-off folder alone, outside the build tree.
     - Runs handoff-bound and route-taps16-v11: mode scan reproduces
       sign-off (hold 1.320 ps at FF) from the copy; a copy without
       ``libraries/`` fails.
   * - V3
     - The integration notes quoted the closure database's port budgets,
       and the README, notes and run records disagreed on four figures.
     - Medium
     - Every table of the notes and the README is taken from the reports
       of one run, named on it.
     - Run route-taps16-v11: the notes' and README's tables were taken from
       its reports.
   * - V4
     - The ECO's delay cells HB1xp67 to HB4xp67 match the kit's don't-use
       pattern with no written reason, and every ECO routes twice after
       DRT-1231 at ``tail.fetch[2].bank_data[27]/SI``.
     - Medium
     - Read in runs/eco-route-stop.rst: no cell changed within 7.5 um of
       the pin, and the pin has an access point when the router starts; it
       is lost in the router's second optimization iteration. The second
       session stays. That the cause lies in the router was taken back in
       W5: the ECO had taken off the wires of the stopping flop's own QN
       net, 0.30 um from the pin. The HB cells' reason is written in
       flow/config.mk.
     - runs/eco-route-stop.rst; run route-taps16-v11 stopped at the same
       pin and converged in the second session. Not fixed in the flow.
   * - V5
     - runs/own-checks.txt and the synchronous path reports named the
       absolute path of the database on the build machine.
     - Low
     - Reports name files relative to the repository, and the own-check
       file no longer names the commit, which the run record does.
     - Run route-taps16-v11: both reports written with repository paths,
       equal to the committed ones.
   * - V6
     - The IR figure's feed points assume bumps over the block's straps,
       which the notes did not state as a rule of the interface.
     - Low
     - The integration notes state the bump and strap alignment as a rule,
       the corner and voltage of the figure and the share of 3% left above
       the feed points.
     - The integration notes of release 1.1 (section "Supply").

Review of release 1.1
=====================

Release 1.1 (commit d30721c, run route-taps16-v11) was read as a chip team
and a test team read a hand-off: the views' generator and bound, the
integration notes, the gathering of the own checks and the record of the
ECO's routing stop. The bound held under the hand-off SDC. The faults lay in
what the notes tell the integrator and in what the checks can show (W1 to
W5). The fixes were run on the 1.1 database rebuilt on 12-26 and on the
fine step ECO's database (run stepfine-v12).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The integration notes gave chains 3 and 6 as clk_qtr and 4 and 8
       as clk_half, with 6, 8 and 15 inverted, while the views lack arcs
       on chains 1, 3, 5 and 7. A tester set up from the table expects
       complemented data on the wrong chains.
     - Medium
     - ``scripts/scan_chain_table.tcl`` traces every chain in the signed
       database and writes its domain, length and output polarity
       (runs/scan-chains.rst): chains 1 and 5 are clk_half, 3 and 7
       clk_qtr, and 5, 7 and 15 are inverted. The notes quote it, and the
       wrapper read-back accepts a scan port without an arc only on a
       chain that the table gives to clk_half or clk_qtr.
     - ``make test-scan`` traces and shifts every chain against the table
       (16 of 16 on both databases; chain 7 has 439 flops after the ECO),
       and ``make test-checks`` shows it failing on a wrong table.
   * - W2
     - The notes gave two balance targets, the port budgets' neighbour
       edge (about 270 ps at SS) and the views' tree arcs (197.3 to
       281.0 ps), and named the BUFx4 clock driver only for data inputs.
     - Medium
     - One target per clock (clk_lane 269.6 ps at SS and 179.6 ps at FF
       after the pin, clk_ring 154.0 and 90.9 ps), repeated at the top of
       each hand-off SDC. The notes say that the tree arcs are not for
       balancing, and name the clock pins' driver among the views'
       conditions. With a BUFx2_ASAP7_75t_R on ``clk_lane`` the flat
       block's ``burst_*`` hold at FF misses by 0.3 ps and the views read
       input hold 3.5 ps kinder at SS, so the chip must drive the pin as a
       BUFx4 does or rebalance; the notes say so.
     - ``make handoff-check``: the wrapper read-back at the target and with
       the slower driver, tables in runs/handoff-wrapper.txt.
   * - W3
     - The library lists named the kit by the build machine's paths, and
       the read-back ran on the same machine, so it could not show that the
       lists stand alone.
     - Medium
     - Kit files are named below ``$ASAP7_KIT``, which the reader sets, and
       the folder's own copies relative to it.
     - ``make handoff-check`` reads with ASAP7_KIT given and fails without
       it (``FAIL libraries: ASAP7_KIT is not set``).
   * - W4
     - The own-check file gathered PASS, FAIL and LIST lines from logs, so
       a check that crashed left only PASS lines. The ``scan_en`` row
       compared 0.0 with 0.0, the negative read-back passed on any error
       that named the libraries, and the per-group tables were not
       committed.
     - Medium
     - ``scripts/own_check.py`` writes each check's verdict into the file
       as the check ends, a crash or a bad input that passes included.
       ``scan_en`` is listed as not timed (held at 0 in mode func). Each
       negative read-back must print its own error, and the per-group
       tables are committed as runs/handoff-wrapper.txt.
     - ``make test-checks`` runs check-cells on a truncated database and
       sees its FAIL line in a scratch copy of the file.
   * - W5
     - runs/eco-route-stop.rst said that no ECO cell or wire lay next to
       the stopping pin, but only instances had been compared, and pin
       access had been computed outside the router's settings.
     - Low
     - The record states what was read and what was not. A probe
       (``scripts/probes/eco_removed_wires.py``) found that the ECO had
       taken off the wires of the stopping flop's own QN net, 0.30 um from
       the pin, to reach a new scan-mode delay cell. The cause is not
       shown, and the restart stays a listed cost.
     - runs/eco-route-stop.rst. The fine step ECO's routing converged in
       one session (run stepfine-v12).

Review of the fine step ECO plan
================================

The plan for release 1.2 (the specification, sections "Adaptation and DC
tracking" and "Fine step ECO (release 1.2)", and the CONTROL register of the
interface) was read before the RTL patch was written, with the frozen RTL,
bench, constraints and scan scripts beside it. Cases were worked edge by
edge: a restore during a training and at the edge where a pair is taken, a
CONTROL write in the middle of a training and on the fifth pair's edge,
pairs with one training word, scan shift through the new flops, the new
paths among the synchronous clocks and the frozen keeps. The selection rule
held in every case. The faults below were found and fixed in the plan
before the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The 1.1 bench holds the CONTROL reset value 0x000000C3 and the
       writable mask 0x000000F3. On the patched RTL the registers,
       ring_order, transfers and resets runs read 0x00000CC3 or bits 11:8
       back and fail, so "every existing test passes unchanged" cannot
       hold beside the new reset value.
     - High
     - The bench patch changes exactly those two constants, which restate
       the register table, and no other line of an existing test. The
       specification says so (section "Fine step ECO (release 1.2)").
     - The ECO's bench: every 1.1 run passes on the patched RTL with the
       two constants changed.
   * - X2
     - A 1.1 driver that sets step by read, modify and write reads
       0x00000CC3 on 1.2 and writes 0x00000C83, so its later updates shift
       by 12 instead of 8.
     - Medium
     - The interface says that such a driver keeps step_fine at 12 and
       must write whole values or clear bits 11:8 to adapt as on 1.1.
     - The interface, section "Registers".
   * - X3
     - The plan put the new flops at the end of a clk_qtr chain. Their
       inputs come through the request FIFO from clk_ring, so the chain
       would end on a synchronizer first stage, and ``scan_chains.json``
       was not written again.
     - Medium
     - The flops are stitched inside the chain, directly after a flop on
       the same clock net, and the ECO writes the variant's own chain
       description. Four flops keep every polarity.
     - ``make test-scan`` on the ECO's database, with its chain table.
   * - X4
     - "Cone differs" was not defined. A comparison of the mapped netlists
       flags most registers, because ABC maps the whole flat netlist anew
       (6,953 of about 8,300 endpoints differed in structure), and even
       the generic netlist of the flow's synthesis differed in 183, where
       resource sharing took other choices.
     - Medium
     - Changed registers are found on a generic netlist with no
       optimization (``flow/stepfine_generic.tcl``), where every step is
       local, and the ECO stops unless they are exactly the twelve of
       ``eco/stepfine_registers.txt``.
     - The ECO's patch step lists those twelve registers and no other.
   * - X5
     - No own check or hand-off was planned on the 1.2 database, so scan
       shift, the clock checks, the synchronous path report and the
       four-state run would still read 1.1.
     - Medium
     - ``make signoff`` runs both configurations and every own check on
       both databases, the four-state run on the patched copy, and the
       hand-off of release 1.2 comes from the ECO's database.
     - The release build of 1.2.
   * - X6
     - With no run that has step and step_fine both nonzero and different,
       a switch at the fourth or the sixth update passes every test.
     - Medium
     - The case step_fine trains one link twice with step 6 and step_fine
       8, its trainings starting on both pair phases, and step_fine_off
       repeats it with step_fine 0. Both write CONTROL once before the
       stimulus with adapt_en set. The case step_fine_writes writes
       CONTROL during 20 trainings that start in all four phases. In ten
       adapt_en is set after the first updates, and in ten step_fine
       changes near the fifth update. Each write is checked against the
       model's outcome at every clk_qtr edge it can land on, and the
       trainings must show the second, third and fourth update as the
       first that adapts and the fifth, sixth and seventh as the first
       with the new step_fine. Faults switch at the fourth and at the
       sixth update, count only the updates that adapt, and register
       step and step_fine one clk_half edge late.
     - The ECO's bench on the RTL and both netlists, and its four faults.
   * - X7
     - The rule forced step on the pair taken at a restore edge, which
       never adapts (an on-time restore reaches the tap copies at least
       two cycles before ``burst_rx`` rises, a late burst has no training
       update), so a mutant of that term survives. Two sentences of the
       plan misread.
     - Low
     - The term is left out, the specification says why the shift of
       that pair is free, and both sentences are reworded.
     - The ECO's mutants run.
   * - X8
     - The plan gave no size for the ECO, and an exception list written
       by the run accepts any removal.
     - Low
     - Cones stop at nets that the signed database already carries. The
       plan gives the expected size and the configuration holds the
       figures to it with goals.
     - The ECO's sign-off run, figures of ``[frozen]``.
   * - X9
     - The crossings table listed ``step`` alone into clk_half, and reading
       CONTROL tells 1.2 from 1.1 only right after a lane reset.
     - Low
     - step_fine joins the table row, and the interface gives a write and
       read-back test of bits 11:8 that works at any time.
     - The specification, section "Crossings", and the interface.

Review of release 1.2
=====================

Release 1.2 (commit 28f5d1b, run stepfine-v12-release) was read as a block
owner reads a late change before it goes to the chip: the RTL, bench, vector
and fault patches, the ECO scripts and make targets, both sign-off
configurations, the run records, and the specification and interface
sections on the fine step. The faults lay in the release claim, in what the
tests and goals could show, in one interface rule and in one record.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - On a clean clone of 28f5d1b, ``make signoff`` exited 2: release
       1.1's sign-off run lost a routing-check process to the out-of-memory
       killer beside the fine step ECO's detailed routing, and no lock
       folder lay beside the clone. Both release runs were then started by
       hand in the same build, while README and runs.csv read as if the
       command had passed.
     - High
     - README and runs.csv say what passed and what was run again by hand,
       and name 28f5d1b as a release whose one command failed. ``make
       signoff`` runs no memory-heavy step beside an ECO's detailed routing,
       and builds release 1.3 with its release run inside it. ``make
       signoff-releases`` signs releases 1.1 and 1.2 on their saved
       databases.
     - Release 1.3's one-command run was not made. Release 2.0's was: one
       ``make signoff`` of commit 813ae5c from an empty build folder beside
       the lock folder exited 0, with SIGNOFF PASS in its ``--release`` run
       and every own check passed (run layout-v22-release).
   * - Y2
     - ``make stepfine-frozen`` copied a regenerated ``[frozen]`` table over
       the committed one, and the base chain did the same with the feed
       points, so sign-off could read an uncommitted table. The
       ``nets_rerouted`` goal went from 400 to 700 in the commit that
       measured 645, and ``cells_removed`` had no goal.
     - Medium
     - Generated tables are compared with the committed copy and the target
       fails on a difference. Release 1.2 gets a ``cells_removed`` goal
       (twice the estimate of 40) and a ``cells_resized`` goal of 0, and its
       configuration and the specification say plainly that 700 was set
       after the measurement. Release 1.3's goals were committed before its
       detailed routing first ran.
     - ``make test-tables`` among release 1.2's own checks, failing on a
       committed table without one removed cell.
   * - Y3
     - Both new cases wrote CONTROL once before the stimulus with
       ``adapt_en`` set, so an RTL that counts only adapting updates passed,
       and a ``pair_step`` that took ``step_fine`` one clk_half edge late
       also passed.
     - Medium
     - A training with CONTROL written in the middle at every edge that the
       write can land on, checked against the model on the RTL and the
       netlist, and two faults for those two errors.
     - The ECO's bench and its four faults.
   * - Y4
     - The interface's release probe writes CONTROL[11:8], so a burst that
       trains between the probe and its write-back adapts with another
       step and saves other taps.
     - Low
     - The probe is allowed only while no burst trains, with a bench run
       that checks the taps saved around it.
     - The interface, section "Registers", and the bench run of the probe.
   * - Y5
     - The records gave a cause of the scan hold figure at FF (+0.4 ps,
       against +1.3 ps in release 1.1) that no report showed, the ECO timed
       mode func only, and the specification said start cells were don't
       touch while the script set no flag.
     - Low
     - The record gives the path in both databases and states the cause
       only from them. The ECO recipes time mode scan at FF before and
       after (``flow/eco_scan_timing.tcl``). The specification now says
       what the repair may do, and a ``cells_resized`` goal of 0 holds it.
     - The ECO's log lines and the corrected record.

Review of the spare-cell plan
=============================

The spare-cell plan of release 1.3 (the specification, section "Spare cells
(release 1.3)", first version) was read against the requirements by a
reviewer with no part in it, before the ECO script was written. The cases
worked through it were a fix in the ring interface the size of the fine step
ECO, a new flop in each clock domain, and the IR drop, fill and free sites
around a cluster, recomputed on release 1.2's database, with runs of the
sign-off command's frozen check on scratch copies of it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The fine step ECO's 152 cells, replayed at their places in release
       1.2 on the first plan's spares (one cluster of 24 gates a tile, no
       OA22 or OAI22), left 33 cells without a spare of their kind or
       recipe within 45 um, 17 within 60 um. The plan's "six clusters
       within 45 um of the ring interface" were five, and its box for the
       ring interface missed where the ECO's cells lie (x 144 to 243 um,
       y 69 to 119 um, 22 of them in the adaptation unit).
     - High
     - A mix weighted to the fine step's kinds (OA22, OAI22, more OA211,
       AO21, OR2, OR3, AND2), recipes for the kinds outside it, and two
       clusters in each tile of columns 4 to 7 and rows 2 to 3.
     - ``make check-spares`` replays the fine step ECO's added cells on the
       signed database and fails on any cell left.
   * - Z2
     - A ``[frozen]`` table with the spares under ``except`` fails: a run
       of the frozen check on a copy of release 1.2 with two spare gates
       added found no change in placement, clock tree or logic, and failed
       the ``except`` entry that matched nothing.
     - High
     - The spare gates and ties are not listed. A run of the frozen check
       on the ECO's placement then found the spare flops as added
       registers and sinks, so they alone are under ``except``.
     - The frozen check of release 1.3's sign-off run.
   * - Z3
     - The plan's table for the later metal-only fix kept ``logic``. A
       one-gate metal-only change on a scratch copy failed it with 562
       changes, named by the registers downstream, so no functional fix
       could pass.
     - Medium
     - The fix's table keeps ``base_layers``, ports, pins, pin order,
       outline and placement, and ``clock_tree`` with the used spare flops
       under ``except``. Equivalence with the fix's RTL judges the function.
     - The specification, section "Using the spares"; the fix's own
       sign-off run.
   * - Z4
     - The plan marked every start cell don't touch. The flag is stored in
       the database, and a scratch session could not then reconnect a pin
       of such a cell (ODB-0370, ODB-0369), which every fix must do.
     - Medium
     - No cell is marked don't touch, since no repair runs.
     - ``make check-spares`` fails on any cell marked don't touch.
   * - Z5
     - "The nearest leaf net" picks a gated leaf: 212 of the 807 leaf
       buffers sit behind a functional clock gate, and for every cluster
       the nearest clk_ring leaf is one.
     - Medium
     - An ungated leaf, or the gate's leaf when the fix's mapped netlist
       puts the flop behind that gate. Every ungated leaf has a spare flop
       within 25 um.
     - The specification, section "Using the spares"; ``make
       check-clocks`` on the fix's database.
   * - Z6
     - ``SDFHx1`` matches the flow's don't-use pattern ``SDF*``, which the
       plan did not say.
     - Low
     - The plan says why (scan flops are put in by script), and the check
       holds every other spare kind to the list.
     - ``make check-spares``, kinds against the don't-use list.
   * - Z7
     - Figures of the plan were off: the fine step added 140 gates, 4 flops
       and 8 hold buffers (not 144 gates), 15 OR2 (not 13), and the ring
       interface's farthest cell lies 33.6 um from a centre, not within
       30 um.
     - Low
     - The figures corrected in the plan.
     - The specification, section "Spare cells".

Not checked by the review: scan-mode hold on a new shift step, and the cost
of a 30 um detour on a clk_lane path. Both belong to the fix that uses a
spare, and its own sign-off run times them.

Review of the port mend
=======================

The mend of four faults at the ports (lane resets that the ring node did not
report, stale requests at power-up, split FIFO handshakes and a late burst
that did not spend its restore) changes the reset handshake, adds the lane
recovery level as a crossing and changes burst control, so it was reviewed
before the layout run, twice: first the mended RTL and documents, then the
amendment that the first review's findings caused. The reviewers worked the
cases on the RTL in Verilator from random start states, with benches of
their own: resets in every order and overlap, a ring reset in each lane-half
state, synchronizers one edge apart, power-up from arbitrary flop values,
requests in every cycle around the moment the node sees a lane reset, and
late bursts with one and two restores pending.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-P1
     - A 3-cycle ring reset whose pin falls 108 to 140 ns after
       ``rst_lane_n`` rises, while the lane halves are in RELEASE at the end
       of the lane reset's handshake. The lane halves see the acknowledge fall
       before the busy flag, pass through RUN, and the recovery level falls
       inside the ring reset, which cleared the refusal. The host's next
       plain read was answered with the reset value of a register it had
       written. Every run with the pin falling from 108 to 117 ns on failed.
     - Medium
     - The lane reset's refusal is a flag of its own in the ring node
       (``lane_reset_untold``), which the ring reset does not clear. The
       sweep of the review (1,620 runs) then passed.
     - Bench run ``ring_reset``, ring resets 90 ns to 1 us after a lane
       reset.
   * - R-P2
     - A late burst with two restores pending, the second landing after the
       burst. The documents said the second restore serves the next burst,
       which would train that burst's link on another link's taps and save
       them there.
     - Medium
     - The documents follow the RTL: a late burst spends every restore
       pending when it begins.
     - Bench run ``bursts``, two restores at a late burst.
   * - R-P3
     - Power-up with ``rst_lane_n`` released after 3 ns and ``rst_ring_n``
       applied only 300 ns later. The ring reset ended the nack state, and
       the host's first request, a plain read, was answered.
     - Low
     - The fix of R-P1.
     - The review's bench only; the host's first request after power-up is
       of kind 6 or 7 by contract.
   * - R-P4
     - A ring reset in a stream of writes: the node still takes requests in
       the two clk_ring cycles after the pin falls, and the lane side
       executes up to four unanswered requests, while the interface said only
       one already taken may take effect. This predates the mend.
     - Low
     - The interface, section "Resets at the ports", says so.
     - Not tested.
   * - R-Q1
     - A nack, then a lane reset before the host's resend. The resend, of
       kind 6 with nothing outstanding, is taken and ends the lane reset's
       nack state, so no nack follows the lane reset, and the resent read
       returns the reset value.
     - Medium
     - The contract: a nack does not say why it was sent, so after every
       nack the host writes its whole register set again. The alternative, a
       flag that makes the node nack once more after a lane reset, costs a
       nack of the first request after power-up and another layout run, and
       was not taken.
     - Not tested by the project's bench; the review's bench showed it.
   * - R-Q2
     - A host that sends kind 7 without having been nacked, after a lane
       reset, ends the lane reset's nack state unnoticed.
     - Low
     - The contract: kinds 6 and 7 only for the first request after
       power-up and for resends.
     - Not tested.

Known weaknesses
================

These were found by reasoning while the fixes above were written and
tested, and are not fixed.

- The divergence comparison still sees only four averages at each end. A
  converged link whose last four updates carry noise of more than one eighth
  of err_start plus 4 is marked diverged. The margin cases of the bench run
  ``+test=diverge`` show where that line lies.
- The synchronous path report traces copy_en to the data input of every tap
  copy register, but it does not prove that copy_en is the select of the
  load multiplexer, and it does not cover mode scan.
