==============================
Purslane-EC lane specification
==============================

``purslane_lane`` is one lane of our single-fiber TDD transceiver. Every
clk_lane cycle (1.0 GHz) it takes sixteen 8-bit ADC samples and sixteen PAM4
transmit symbols, so it runs at 16 GBd each way. Transmit and receive bursts
alternate across a guard time, and the near-end reflection of the last
transmit burst still overlaps the start of the next receive burst at an offset
that differs per link. The lane keeps the tail of every transmit burst,
replays it at the link's echo offset and subtracts a TAPS-tap echo estimate
from every receive sample before the PAM4 decision. The taps are retrained by
LMS over each burst's training preamble, starting from a per-link snapshot
that is kept in fakeram7_128x64 macros for 128 links.

The block is built flat in ASAP7 as one level. It is built with TAPS = 16,
which needs ten macros, because the first synthesis came out at about twice
the estimated cell count (see `Sizing`_). Ports, data formats and registers are
given in the document "Purslane-EC lane interface".

Units
=====

==================  ===============================  =========  ========  ==========================================
Unit                Modules                          Clock      Estimate  Function
==================  ===============================  =========  ========  ==========================================
Receive front end   ``rx_frontend``                  clk_lane   1,500     Registers ``adc_data``, removes the DC
                                                                          offset and tracks it in training
Tail buffer         ``tail_buffer``                  clk_lane   4,500     Passes ``tx_data`` to ``dac_data``, keeps
                                                                          and replays each transmit burst's tail
Canceller           ``echo_canceller``,              clk_lane   26,000    Subtracts the echo estimate
                    16 x ``canceller_slice``
Slicer              ``pam4_slicer``                  clk_lane   1,800     PAM4 decisions and error terms
Adaptation          ``lms_adapter``                  clk_half   7,000     Tap accumulators, mean error magnitude
Snapshot store      ``snapshot_store``,              clk_qtr    2,500     Restore, save, host access, clear
                    2 SNAP_WORDS x ``sram_128x64``
Ring interface      ``ring_node``,                   clk_ring,  2,500     Ring node, FIFOs, registers, burst control
                    2 x ``async_fifo``,              clk_qtr
                    ``lane_registers``,
                    ``burst_control``
Clocks and resets   ``lane_clocks``, ``reset_sync``  clk_lane   50        Divider gates, ring clock mux, reset
                                                                          synchronizers
==================  ===============================  =========  ========  ==========================================

The cell counts in the table were estimated for TAPS = 24 before the first
synthesis. The measured counts are given under `Sizing`_. SRAMs, clock gates,
clock muxes and synchronizers sit behind the wrappers ``sram_128x64``,
``clock_gate``, ``clock_mux`` and ``sync_2ff``.

Parameters
==========

The sizes live in the package ``purslane_pkg``, and every module is written
for any TAPS from 16 to 28.

===========================  =====================  ===========================================
Name                         Value                  Meaning
===========================  =====================  ===========================================
TAPS                         16 (16 to 28)          Taps per slice
SLICES                       16                     Symbols per clk_lane cycle
WIN                          SLICES + TAPS - 1      Replay window in symbols (31)
TAP_W, TAP3_W                14, 16                 Tap h and its multiple 3h, signed
ACC_W, ACC_FRAC              24, 10                 Accumulator and its extra fraction bits
SAMPLE_W, X_W                8, 9                   Sample, sample after DC removal, signed
Y_W, Y_SHIFT, YQ_W, ERR_W    21, 4, 12, 10          Canceller output, shift, slicer input, error
DC_ACC_W, MEAN_W, COUNT_W    16, 12, 16             DC accumulator, mean error, training count
SNAP_W, SNAP_WORDS           14 TAPS + 48, 5        Snapshot bits (272) and 64-bit words
LINKS, TAIL_WORDS, ECHO_W    128, 32, 9             Links (macro depth), tail words of 16 symbols,
                                                    echo offset bits
===========================  =====================  ===========================================

Pipelines
=========

Receive word n is the set of sixteen samples on ``adc_data`` in port cycle n.
After k rising edges of clk_lane it is in stage Sk, so it sits in Sk during
cycle n + k. The burst flags are registered at the east edge by the same edge
that registers the samples at the west edge, and from there on they travel
with the word.

=====  ===================  ==================================  ============================================
Stage  Register             Module                              Holds
=====  ===================  ==================================  ============================================
S1     Input registers      ``rx_frontend``                     ADC word, rx and train flags
S2     Offset removal       ``rx_frontend``                     x[k] = adc[k] - dc_offset (9 bits, cannot
                                                                overflow)
S3     Transport, replay    ``rx_frontend``, ``tail_buffer``    x, flags and the word's replay window
S4     Canceller A          ``echo_canceller``                  Terms selected as 0, h or 3h with a sign,
                                                                reduced to at most 6 rows
S5     Canceller B          ``echo_canceller``                  Rows reduced to a sum and a carry row
S6     Canceller C          ``echo_canceller``                  y_full[k], 21 bits
S7     Error register       ``pam4_slicer``                     Decision d[k], error e[k], flags, window
S8     Output register      ``pam4_slicer``                     ``dec_data``, ``dec_valid``
=====  ===================  ==================================  ============================================

Stage A compresses the TAPS terms, a constant row that undoes the sign
offsets, and x[k] as one more row, so the subtraction costs no adder of its
own. Stage C is the carry-propagate add of the last two rows and nothing
else. ``dec_valid`` is the rx flag that travelled with the word, and
``dec_data`` carries the decisions in every cycle. The transmit path is three
registers: ``tx_data`` and ``tx_valid`` at the east edge (S1), a mid-block
register (S2) and the ``dac_data`` and ``dac_valid`` register at the west edge
(S3).

=============================  ===========================  ======  =====  ==========================
Path                           Stages                       Design  Limit  Bench figure
=============================  ===========================  ======  =====  ==========================
``adc_data`` to ``dec_data``   S1 to S8                     8       10     ``rx_latency_cycles``
``tx_data`` to ``dac_data``    S1 to S3                     3       4      ``tx_latency_cycles``
Error register to tap copies   Pairing, update, broadcast   6       8      ``adapt_latency_cycles``
=============================  ===========================  ======  =====  ==========================

All three are counted in clk_lane cycles. Stage B first also held the final
add, and missed setup at SS by 96 ps (run route-taps16), so we spent one of
the three spare receive cycles on stage C. The other two are kept for
transport registers, should placement need them. Each added stage moves the
error register, and with it the adaptation and DC timing and the save delay
below, by one cycle. The path from the error register to the tap copies does
not change.

Arithmetic
==========

The taps h[j] (j = 0 to TAPS - 1) are 14-bit signed in units of 2^-6 ADC LSB.
3h[j] is formed once per tap ahead of the broadcast, so a canceller term is a
select of 0, h or 3h with a sign. A replay symbol has the value of its PAM4
level (-3, -1, +1, +3), or 0 when it is not valid. For slice k of the word in
S3, with replay window w[0] to w[WIN - 1]::

    y_full[k] = (x[k] << 6) - sum over j of h[j] * w[TAPS-1+k-j]

This is exact in 21 bits, because abs(x << 6) <= 16,384 and the sum is at most
28 * 3 * 8,192 in size. The taps used are those in the tap copies during the
cycle in which the word moves from S3 to S4.

The slicer works in quarter ADC LSB. The level fields are 8-bit unsigned
register fields in ADC LSB, and satN saturates to N bits signed::

    yq       = sat12(y_full >>> 4)
    T        = (level_inner + level_outer) << 1
    d        = +3 if yq >= T, +1 if 0 <= yq < T, -1 if -T <= yq < 0, else -3
    level(d) = 4 level_outer, 4 level_inner, -4 level_inner, -4 level_outer
               for d = +3, +1, -1, -3
    e        = sat10(yq - level(d))

The shift is arithmetic and rounds toward minus infinity. With the reset
levels (32 and 96) T is 256, that is 64 ADC LSB, halfway between the inner
and outer levels. The slicer keeps its own clk_lane copies of T, the levels
and their negatives, loaded every cycle from the register fields.

Tail buffer and replay
======================

The tail buffer holds 32 words of 16 symbols in flops, each word with a valid
bit, and a 5-bit write pointer. A transmit burst is a run of ``tx_valid``
words. On its first word every valid bit is cleared and the pointer is reset
to 0 in the same step, then the word is written at the pointer and marked
valid. Each later word goes to the next position, wrapping after 32 words.
The lane reset clears every valid bit and the pointer.

Tail index i (0 to 511) counts the last 512 symbols of the last burst, with
511 the last symbol sent. Logical word i >> 4 is physical word
(next + (i >> 4)) mod 32, where next is the position that the burst's next
word would have taken. After a burst of six words, for example, logical words
0 to 25 point at cleared words and replay as zero.

Replay starts with the receive burst. Counting receive words c = 0, 1, 2 from
the first word with the rx flag set at S1, word c gets the window::

    w[m] = tail(O - (TAPS-1) + 16c + m),   m = 0 .. WIN-1

A symbol above index 511 or in a word that is not valid has value 0, and a
word with the rx flag low gets an all-zero window. Receive symbol n = 16c + k
therefore meets tail symbol O + n - j through tap j. The echo offset O is
loaded by each restore as the larger of the snapshot's value and TAPS - 1,
and resets to TAPS - 1, so the first symbol's window always lies inside the
stored 512. At TAPS = 16 the range of O is 15 to 511.

While a receive word is in S1, the buffer reads the four consecutive tail
words from the one that holds the window's first symbol, and in S2 it shifts
them by that symbol's position in its word. Four words hold any window of up
to 49 symbols, so they cover the 43 symbols of TAPS = 28. At TAPS = 16 the
31-symbol window touches at most three words. At TAPS = 24 it touches four
when it starts at symbol 10 or later of a word.

A transmit burst that overlaps a receive burst is outside the MAC contract,
and the replay then reads the words as they are. Because the read is made
with the word in S1, the window of receive word n sees transmit words
presented at the ports up to the cycle before it, and never the transmit word
presented with it. At the edge of the contract the last transmit word comes
in the cycle just before the first receive word, and that word is already
part of the tail that the first window reads.

Adaptation and DC tracking
==========================

The counter ``phase`` in clk_lane runs 0, 1, 2, 3 (see `Clocks`_). The word in
S7 during a cycle of phase p offers the four error terms at positions p,
p + 4, p + 8 and p + 12, so four consecutive words use each of the sixteen
positions once. A word in S7 in a phase-0 or phase-2 cycle is copied into a
clk_lane pair register at the end of that cycle. At the clk_half edge that
ends the following cycle, the adapter takes that word and the word then in S7
together, eight error terms in all, each with its own replay window. A pair
taken across phases 0 and 1, for example, uses positions 0, 4, 8, 12 of the
first word and 1, 5, 9, 13 of the second.

A term counts only if its word has both flags set, its burst is not late and
``adapt_en`` is set. Otherwise its error counts as 0 and it keeps its slot.
Once per clk_half cycle every tap is updated, with s_t the term's own window
and m_t its position::

    g[j]   = sum over the 8 terms t of e_t * s_t[TAPS-1 + m_t - j]
    delta  = (g[j] <<< 14) >>> step
    acc[j] = sat24(acc[j] + delta)
    h[j]   = acc[j][23:10]

The sum and shifts are taken at full width before the saturation. A clamp of
any accumulator sets the burst's saturated flag. The step is registered with
the pair, so one update never mixes two step values. With the reset step of
12, delta is 4g, so one unit of g moves a tap by 1/256 of its LSB.

The later updates of a training take a finer step. CONTROL holds two
shifts, ``step`` and ``step_fine``. The training updates after a restore are
counted as for err_start below, and updates 1 to 4 use ``step``, while the
fifth and every later one use ``step_fine``. A ``step_fine`` of 0 means that
there is no fine step, and every update then uses ``step``. Both fields reset
to 12, so a lane left at its reset values, or one whose host writes 0 into
CONTROL[11:8], shifts every update by ``step``, as release 1.1 did. The
shift for a pair is chosen when the pair is taken, from the count of
training updates that will precede its own update, and is registered with
it::

    fine  = step_fine != 0 and (updates before this pair's update) >= 4
    shift = fine ? step_fine : step

An update that adapts nothing (``adapt_en`` clear) still counts if it is a
training update, so the switch always falls on the fifth training update
whatever the enables. A pair that holds one training word and one other
counts as one training update. A CONTROL write at a clk_qtr edge acts on
every pair taken at a later clk_half edge. The pair taken at that same edge,
whose update lands 2 ns later, still has both old values, and the next pair
has both new ones, so no update mixes two writes. A restore clears the count
with the other burst statistics, so the first four training updates after
it use ``step`` again. The pair taken at the restore edge itself never
adapts, because an on-time restore reaches the tap copies at least two
cycles before ``burst_rx`` rises and a late burst has no training updates
(see `Burst control`_), so its shift is left to the count.

The canceller keeps two copies of h and 3h in clk_lane, one per row of eight
slices. They load only in a clk_lane cycle that ends on a clk_half edge
(``copy_en``, phase 1 or 3), which makes the broadcast a two-cycle path.

===========================  ==========================================================
Edge after word n enters S7  Event
===========================  ==========================================================
0                            Word n enters S7 in a phase-0 or phase-2 cycle
1                            Word n moves to the pair register, word n + 1 enters S7
2                            The adapter takes both words (clk_half)
4                            The accumulators hold the update (clk_half)
6                            The tap copies hold the new taps
===========================  ==========================================================

The second word of a pair takes five edges. Counted at the port, the updates
from the pair (n, n + 1) are used by receive word n' exactly when
n' >= n + 10. Word n is in S7 during cycle n + 7, so with port cycle 0 in
phase 0 the words held in the pair register are the odd ones.

DC tracking runs in clk_lane. At the end of each cycle whose S7 word is
training (the gating of the LMS terms, with ``dc_track_en`` in place of
``adapt_en``), the four errors selected in that cycle are summed into the DC
step register, and at the end of the next cycle the step is added::

    step      = e[m0] + e[m1] + e[m2] + e[m3]
    dc_acc    = sat16(dc_acc + step)
    dc_offset = dc_acc[15:8]

Offset removal uses ``dc_offset`` as it is in the cycle in which the word
moves from S1 to S2, so receive word n is offset with an estimate that
includes the training words up to n - 8. A residual offset of one ADC LSB (4
in every error) moves ``dc_offset`` by one LSB in 16 cycles. The step
register splits the loop because the sum of four errors and the saturating
add, with the forty error bits crossing from the band towards the west column,
missed 1 ns at SS by about 70 ps in one cycle (run route-taps16-stagec, after
the clock tree).

The adapter also keeps the mean error magnitude, and judges each training by
it on its own. Call an update with at least one training term (both flags set
and the burst not late, whatever the enables) a training update. Its average
counts the other terms as 0::

    avg      = (sum over the 8 terms of abs(e_t)) >> 3

The first training update after a restore sets err_mean = avg, so the value
restored from the snapshot is never averaged in. Every later one runs::

    err_mean = err_mean + ((avg - err_mean) >>> 4)

The first four training updates after a restore also give the start value
err_start = (avg1 + avg2 + avg3 + avg4) >> 2, and updates after the fourth
leave it alone. The last four give the end value err_end in the same way, from
a sum that adds each new avg and drops the one four updates older. The restore
clears both sums, the four held averages and the count of training updates, so
every burst that trains starts afresh, because every such burst has a restore
of its own (see `Burst control`_). Up to the fourth update the two sums hold
the same averages, so err_end equals err_start. A cleared snapshot holds
err_mean 4095, the largest value, which stands for no measurement yet.

Divergence is judged from err_start and err_end, not from err_mean, because
err_mean lags its updates by about 16 of them and a preamble gives only about
nine. For example, averages of 100, 100 and then seven of 10 give err_start 55
and err_end 10, while err_mean has only come down to 65. The save does not
mark this training diverged. The comparison has a margin of one eighth of
err_start plus 4 (one ADC LSB), so a converged link whose error no longer
falls is not marked diverged by noise in its last four updates. Averages of
20, 20, 20, 20, 20 and 60 give err_end 30, above err_start 20 by more than
the margin of 6, so that training is marked diverged. Averages of 20, 20, 20,
20, 20 and 40 give err_end 25, which is within the margin, so that one is
not.

The fine step answers that weakness of the comparison. In the reference
model's case ``step_fine`` (link 30, echo offset 20, 2 LSB of noise, step 6,
a first training of 30 words with 16 updates), the last four updates of the
first training carry less tap noise with a finer step. These are model
figures from ``model/make_cases.py --step-fine-figures``, in quarter ADC
LSB:

==========================  =========  =======  =====  ========
step_fine                   err_start  err_end  Limit  Diverged
==========================  =========  =======  =====  ========
6, equal to step            6          14       10     yes
8, step + 2                 6          8        10     no
==========================  =========  =======  =====  ========

The same case's second training is marked diverged with either value
(err_end 47 against err_start 33 with step_fine 6, and 18 against a limit
of 13 with step_fine 8), so the finer step lowers the false marks but does
not remove them. Note also that an update reaches the decisions about ten
words after its pair, so the fifth update first acts near training word 18
and a preamble of 16 words or fewer gives the same err_end with either step.

Fine step
---------

The fine step is part of the RTL, the testbench and the reference model, and
the layout is built with it. Its function is given above, and its field is
CONTROL[11:8] in the interface document, section "Registers". The bench
takes its expected reset and read-back values of CONTROL from two constants
that restate that table, the reset value 0x00000CC3 and the writable mask
0x00000FF3.

Four bench cases cover the fine step. Before them the bench writes every
value of ``step_fine``, reads each back, and checks that a lane reset
restores 12. In ``step_fine`` the host writes CONTROL once before the
stimulus (``step`` 6, ``step_fine`` 8), and ``step_fine_off`` runs the same
stimulus with CONTROL[11:8] at 0. In ``step_fine_writes`` the bench writes
CONTROL while 20 trainings run. In ten of them ``adapt_en`` is set after the
first updates, and in the other ten ``step_fine`` changes near the fifth
update. For each write the bench checks the decisions and the saved snapshot
against the model's outcome for every clk_qtr edge on which the write can
land, within the write's ring round trip. ``release_probe`` runs the
interface's release probe across a whole training and checks the snapshots
saved before, during and after it.

Four faults must fail the bench: the fine step taken from the fourth
training update or from the sixth, a count of adapting updates only, and
``step`` and ``step_fine`` reaching the pair one clk_half edge late.

The fine step's paths are ordinary synchronous ones, and no exception is
added for them. ``step_fine`` crosses from clk_qtr into ``pair_step`` in
clk_half with 2 ns by the edge relation, as ``step`` does, and the count and
train flags that choose the shift are clk_half registers. The twelve
registers that the fine step added or changed also make the fix that
``make check-spares`` replays on the spares.

Snapshots
=========

A snapshot is SNAP_W = 14 TAPS + 48 bits. With B = 14 TAPS:

=================  =========  ===================================
Bits               TAPS = 16  Field
=================  =========  ===================================
14j + 13 : 14j     223 : 0    Tap j, signed
B + 7 : B          231 : 224  DC offset, signed
B + 16 : B + 8     240 : 232  Echo offset O
B + 28 : B + 17    252 : 241  err_mean
B + 44 : B + 29    268 : 253  train_count, saturating
B + 45             269        good
B + 46             270        saturated
B + 47             271        diverged
=================  =========  ===================================

Word w holds bits 64w + 63 : 64w. Saves and the clear write the bits above
SNAP_W - 1 in the last word (272 to 319 at TAPS = 16) as 0, and every reader
ignores them. Word w of the active copy and word w of the last-good copy form
macro pair w, which shares the address (the link
number) and the write data. Each macro has its own chip enable and write
enable. fakeram7_128x64 has no write mask. At a rising clock with ``ce_in``
high it writes ``wd_in`` when ``we_in`` is high, or else reads and shows the
word on ``rd_out`` after the edge, and ``rd_out`` holds otherwise. Its Liberty
view is typical-only, so every figure below that involves the macro is an
estimate.

A restore reads all macros at the link in one clk_qtr grant. Taps and status
come from the active copy unless its diverged bit is set, in which case they
come from the last-good copy. The DC and echo offsets always come from the
active copy. The restore loads dc_acc = {DC offset, 8'h00} and the replay
offset O in clk_lane, and acc[j] = {tap j, 10'b0}, err_mean and train_count in
clk_half. It clears the saturated flag and the count of training updates, and
makes the link the current link, which is the loaded link of the echo offset
command below. One clk_qtr cycle after the macros read, the restored O also
goes into the save offset register. Both copies of O are raised to TAPS - 1
when they are smaller. The taps reach the tap copies through the normal
broadcast. The edges are given under `Burst contract`_.

A save writes the current link in one clk_qtr grant, after a burst that
trained and was not late. It writes the taps acc[j][23:10], dc_offset, the
save offset register, err_mean, train_count + 1 (saturating), the burst's
saturated flag, and:

- good = (err_mean < threshold) and not saturated,
- diverged = saturated, or at least four training updates took place and
  err_end > err_start + (err_start >> 3) + 4.

The active copy is always written. When good is 1 the last-good copy is
written too, with the same data through both write enables. A link that needs
several bursts to converge keeps its progress, because its active copy moves
on after every burst and last-good changes only when a burst passes the
quality test. A training of four updates or fewer is never marked diverged by
its error, only by a saturated tap.

The replay keeps the O that the burst was restored with, while the save
writes the save offset register. The echo offset command sets that register
as well when it writes the loaded link, so an offset that the host changes
during a burst survives the burst's save and is used from the next restore
on. The DC offset is trained, and the save always writes the trained value.

The clear command writes links 0 to 127 in order, one clk_qtr grant each,
into both copies: zero taps, DC offset 0, O = TAPS - 1, err_mean 4095,
train_count 0, good 1, saturated 0 and diverged 0. It needs 128 grants when
nothing competes. The macros power up undefined and a lane reset leaves them
untouched, so the host writes every link or runs the clear before the first
burst. The host can also read one word of one copy, or write one word to the
active copy, the last-good copy or both. A single write can't put different
data into the two copies, which is why the offsets are only ever taken from
the active copy.

The echo offset command writes O of one link into its active copy and leaves
every other bit as it is. It reads the active macros that hold O at the link
and writes back those words with only the O bits replaced. O is bits
B + 16 : B + 8, so it lies in word 3 at TAPS = 16 to 18 and in word 4 at 19 to
21, straddles words 4 and 5 at TAPS = 22, and lies in word 5 at 23 to 27 and
in word 6 at 28. At TAPS = 22 both words are read and written back. The value
is raised to TAPS - 1 before it is written. The last-good copy is never
touched, because no restore takes its offsets from there.

The macros are single-port and take one access per clk_qtr cycle. Each
clk_qtr edge grants one request, in the order save, restore, host access,
clear. A request that loses waits for the next edge, and the contents follow
the order of the grants. A restore is not requested while a save is owed. At
the grant edge the macro input registers take the address, enables and write
data, and the macros act at the next clk_qtr edge.

The echo offset command is the one host access that takes two grants. Its
read is granted like any host access, at edge R. The macros read at R + 1,
and the write is granted at R + 2 with the read word on the macro outputs. No
request is granted at R + 1. A save or restore that asks at R + 1 or R + 2 is
granted there instead, and the command starts again from its read at a later
edge, so no other access ever comes between the read and the write that
count. A save is therefore never delayed by the command, and the active copy
ends with the save's taps and status and the command's O in either order.

Burst control
=============

Burst control runs on clk_qtr. The port events are caught in clk_lane
registers that hold them until the next clk_qtr edge.

- ``burst_load`` with ``burst_link`` requests a restore of that link while
  ``burst_rx`` is low. A second request before the grant replaces the link.
  While ``burst_rx`` is high, ``burst_load`` is ignored and sets the sticky
  bit load_during_rx.
- A restore is pending from the port register of ``burst_load`` until its taps
  are in the tap copies.
- The flag loaded is set when a restore stops being pending, that is, at the
  clk_qtr edge that loads the tap copies, unless a late burst has spent it.
  A burst that begins while a restore is pending is late (below) and spends
  every restore pending then, even one that lands after the burst has ended.
  Two can be pending when a second ``burst_load`` follows the first one's
  grant. Only the lane reset or a ``burst_load`` accepted after the late
  burst (one given outside a burst) lets a landing restore set loaded again,
  so only such a ``burst_load`` gives the next burst a restore of its own.
- loaded is cleared by the lane reset and at the end of every receive burst,
  the cycle in which the rx flag has just fallen at S1. When the burst ends
  in the cycle in which the restore lands, loaded ends clear.
- A save is owed from the rise of the train flag at S1 until its grant, for a
  burst that is not late.
- A burst is late when, in the cycle in which its rx flag has just reached S1,
  a restore is pending, an earlier burst's save is still owed, or loaded is
  clear. It sets the sticky bit late and neither adapts, tracks DC, updates
  err_mean nor saves. Its pending restores still complete, during the burst
  or after it, and are spent by it.

Every burst that adapts and saves therefore needs a ``burst_load`` of its own,
between the end of the burst before and its own start. A burst without one is
late, whether its load was ignored during ``burst_rx``, a lane reset came
between the load and the burst, a late burst spent its restore, or no load was
given. A late burst still decides with the taps in the tap copies. An owed
save always finds loaded clear, because a restore waits for that save's
grant, so the RTL checks only the pending restore and loaded.

Burst contract
--------------

Below, e(k) is the clk_lane edge that ends port cycle k, so a port signal in
cycle k is taken by its port register at e(k). clk_qtr passes e(k) when cycle
k has phase 3, and clk_half when it has phase 1 or 3. With ``burst_load`` in
cycle L and no save owed, the restore runs as follows, at the worst phase:

================================================  =========  ======================
Step                                              Clock      Edge
================================================  =========  ======================
Port register takes ``burst_load``                clk_lane   e(L)
Burst control registers the request               clk_qtr    e(L + 4) at the latest
Grant, macro input registers take the link        clk_qtr    e(L + 8)
Macros read                                       clk_qtr    e(L + 12)
dc_acc and O load                                 clk_lane   e(L + 13)
Accumulators load over the restore bus            clk_half   e(L + 14)
Tap copies load                                   clk_lane   e(L + 16)
================================================  =========  ======================

The request is registered at the first clk_qtr edge after the port register,
which is e(L + 4) when cycle L has phase 3. From there the restore takes a
fixed 12 cycles to the tap copies, and it stays pending until they are
loaded. If ``burst_rx`` rises in cycle R, the rx flag is in S1 during cycle
R + 1, so the burst is on time when R >= L + 16 at this phase. The least
lead that is on time depends on the phase of cycle L:

=====================  ===  ===  ===  ===
Phase of cycle L       0    1    2    3
=====================  ===  ===  ===  ===
Least lead, R - L      15   14   13   16
=====================  ===  ===  ===  ===

A lead of 12 or less is late at every phase. When a save is owed, the request
is held until the save's grant at edge e(G), and the tap copies then load at
e(G + 12), so ``burst_rx`` may rise in cycle G + 12 at the earliest.

With F the first port cycle in which ``burst_train`` is low after a training
burst:

================================================  =========  ==========================
Step                                              Clock      Edge
================================================  =========  ==========================
Last training word enters S7                      clk_lane   e(F + 5)
Its update reaches the accumulators               clk_half   e(F + 8) or e(F + 9)
Save falls due                                    clk_lane   In cycle F + 11
Burst control registers the request               clk_qtr    e(F + 11) to e(F + 14)
Grant, macro input registers take the save data   clk_qtr    e(F + 15) to e(F + 18)
Macros written                                    clk_qtr    e(F + 19) to e(F + 22)
================================================  =========  ==========================

A counter started by the fall makes the save due in the twelfth cycle with
``burst_train`` low, two edges after the last update. The save stays owed
until its grant. A ``burst_load`` in cycle F + 14 or later is registered at
or after the grant edge, so the save does not delay it and the lead above
applies. An earlier one waits for the save, and its ``burst_rx`` may then
rise only in cycle F + 30, 12 cycles after the latest grant. Since the next
burst needs its own restore, it rises in cycle F + 30 or later in either
case, and its first word can never meet the owed save. A burst whose rx flag
reaches S1 while the save is owed is late all the same (review finding R11).
An echo offset command never delays a save or a restore. The derived figures
are these:

==========================================================  ====================  ===============
Figure, clk_lane cycles                                     Derived, worst phase  Kept by the MAC
==========================================================  ====================  ===============
Lead, ``burst_load`` to the rise of ``burst_rx``            16                    24
Spacing, fall of ``burst_train`` to ``burst_load``          14                    24
Spacing, fall of ``burst_train`` to the next rise of        30                    48
``burst_rx``, through the lead and the spacing above
==========================================================  ====================  ===============

The figures kept by the MAC are those of the interface document, section
"Burst ports". They leave 8 cycles on the lead and 10 on the spacing for
stages that the RTL may add.

Clocks
======

==========  ======================================  ====================  ================================================
Clock       Source                                  Period                Logic
==========  ======================================  ====================  ================================================
clk_lane    Pin ``clk_lane``, west edge (PLL)       1.0 ns                Front end, tail buffer, canceller, slicer, tap
                                                                          copies, every edge port but the ring
clk_half    Gate on clk_lane, every second edge     2.0 ns                Adaptation
clk_qtr     Gate on clk_lane, every fourth edge     4.0 ns                Snapshot store and macros, burst control,
                                                                          registers, lane halves of the FIFOs
clk_ring    Pin ``clk_ring``, north edge            10 ns, asynchronous   Ring node, ring halves of the FIFOs
clk_scan    Pin ``clk_lane`` in mode scan           10 ns                 Every flop and macro
==========  ======================================  ====================  ================================================

The divided clocks come from two ``clock_gate`` cells at the ``clk_lane`` pin
that share its root. Their enables are decoded from ``phase``, so every
divided edge is a clk_lane edge and the three domains are synchronous with
aligned edges. The SDC declares them as generated clocks on the gate outputs
with ``-edges {1 2 5}`` and ``{1 2 9}``, high for half a clk_lane period. No
port is timed on a divided clock. The phase rule is exact, and the testbench
and the model rely on it:

- ``phase`` is held at 0 while the internal lane reset is asserted, and both
  gates then pass every edge.
- The clk_half gate passes the edges that end cycles of phase 1 and 3. The
  clk_qtr gate passes the edge that ends a cycle of phase 3.
- If ``rst_lane_n`` rises more than a setup time before clk_lane edge E1, the
  internal reset is low from the next edge E2 on, and the cycle that starts at
  E2 has phase 0.
- clk_half first rises after the reset at E2 + 2, and clk_qtr at E2 + 4.

The testbench releases ``rst_lane_n`` between edges, so it knows E1 and E2.
In mode scan ``scan_mode`` opens both gates through their test enables and
switches the ring clock mux to ``clk_lane``.

Clock tree
----------

The tree is built by the flow's own hooks around OpenROAD's tree builder, in
these steps:

1. Before the tree, both divider gates are placed in the first rows east of
   the ``clk_lane`` pin, and the macro clock pins are taken off their net.
2. The builder makes an H-tree of SLVT BUFx12 for every clock net, with M5
   wire resistance assumed for the estimate, because clock nets route on M4
   and above. With LVT buffers the tree from the west pin to the east column
   took the latest clk_lane register to 353.0 ps at SS (run
   route-taps16-closure), and SLVT takes about 50 ps off every clock.
3. The builder's latency balancing finds no clock path at the divided
   registers (CTS-0179) and puts a chain of delay buffers, about 450 ps at
   SS, ahead of the divider gates. We remove its delay buffers and hang both
   gates straight on the ``clk_lane`` port net.
4. The builder also hangs the functional clock gates of clk_lane on an
   H-tree of their own, rooted in the middle of the block, which left the
   registers behind a gate up to 120 ps later than the ungated ones. We
   group the gates by place (within 25 um) and give each group a BUFx12 on a
   trunk buffer at the ``clk_lane`` pin. A group then takes delay stages of
   about 17 ps (SLVT BUFx2) ahead of its feed until its latest register
   arrives within 20 ps below the latest ungated register, and gives one up
   whenever its latest register trails that one. A group more than 100 um
   from the pin is fed from the register tree above its nearest leaf
   instead, and moves up that tree while its registers trail. The builder's gate tree and
   its dummy loads are then deleted.
5. Each macro clock pin gets a BUFx12 beside it, fed by a second BUFx12 at
   the driver of a net above the leaf that clocks its input registers. The
   pin loads its net like about 25 flops and stands up to 60 um from those
   registers. The feed net is the lowest one from which the pin arrives no
   later than 5 ps after the earliest input register. Then, in up to six
   rounds, delay stages of about 17 ps go ahead of the feed while the pin is
   more than 8 ps early, and the feed moves one net up while the pin is more
   than 10 ps late. With one round only, a feed that moved up in it stayed
   22 ps early (run layout-v20).
   A macro clock at or just ahead of its registers also needs fewer hold
   buffers on its inputs. The address and write data registers load on
   every clk_qtr edge, because with an enable they got a functional clock
   gate and a small tree of their own (run route-taps16-stagec, after the
   tree).
6. The clk_half registers that take the restore bus or send the save data,
   and the macros and their input registers on clk_qtr, must arrive within
   about 30 ps of each other. The gate of the set whose middle is earlier
   gets BUFx12 stages ahead of its clock pin while the widest difference
   between the two sets shrinks, and a stage that widens it is taken out
   again. Whole stages of 17 to 20 ps are too coarse, so the last stage then
   takes the buffer (SLVT BUFx6f to BUFx16f, LVT or RVT BUFx8 or BUFx12) that
   leaves the sets closest. Balancing the middles within 10 ps left the ends
   26.1 ps apart at the tree stage and 33.7 ps after routing (run
   layout-v20).
7. One BUFx12 at the pin takes every clk_lane root load but the divider
   gates and their stages, so the port drives only short wires and the long
   wire to the register tree's root never slows the gates. Without it the
   port net carried about 23 fF and the divided clocks' mean came out 25 ps
   later at the tree stage. Delay stages then go ahead of that buffer while
   the mean register latency of clk_lane is more than 8 ps below the divided
   clocks' at SS.

After the tree the SDC is read again, so the port budgets count from the
built tree, and ``scan_en`` is left free, so the shift paths get hold repair
along with the functional paths. Timing is then repaired at SS and FF
together with a hold margin of 8 ps, which is enough for the
extracted wires and keeps the hold buffers near 5,000. A last step reads the mode scan
constraints in a session of its own and repairs hold once more. In that mode
the ring clock mux passes ``clk_lane``, so the crossings that mode func
bounds as asynchronous become paths of one clock between the ring tree and
the lane trees.

``scan_mode`` is constant in both modes, so the flow's electrical repair
never looks at its net, which runs from the south edge to the divider gates
and the ring clock mux. The tree hook puts a BUFx4f on it every 40 um.
``scan_en`` is constant in both modes' SDC too, but the flow times it from
the tree on. Its case analysis is therefore released for the electrical
repair after global placement, which gives its net of every scan flop a
placed buffer tree. Left to the repair after global routing, it took 409
buffers, each with its own reroute, in 50 minutes (run
route-taps16-closure).

Closing ECO
-----------

The routed database of the base flow is repaired once more as a flow variant
of its own (``make eco``), against its extracted parasitics at SS and FF. A
first session times mode scan and sizes a chain of HB1 to HB4 delay cells in
front of every endpoint with less than 10 ps of hold slack, because the
scan-mode step after the tree works from placement estimates. The ECO
session inserts those chains and trims the macro clock pins. After routing
the macro pins arrive about 8 ps earlier against the registers than the tree
stage estimates them (in run layout-v20 the pins came 21 ps earlier and the
registers 13 ps), and the pins are the early end of the clk_qtr side of the
crossing with clk_half. A pin more than 24 ps before the latest clk_half
register of the crossing has the BUFx12 beside it sized down one step at a
time, which leaves 6 ps of the 30 ps for the nets that the ECO routes again.
The session then repairs slew and capacitance with ``scan_mode`` released,
mends setup in mode func by sizing alone with 10 ps of margin and then hold
with 5 ps, which also mends the inputs of a trimmed macro. Every cell that
the repair leaves alone is locked while the new and resized cells are
legalized, any spare outside its own tile is moved back in (see `Spare
cells`_), and only the nets whose pins changed or moved lose their wires and
are routed again globally.

The nets that this first round changes are timed on estimates from their
placement, which can lie far from their routes. In run layout-v21 the slew
repair gave an 86-load select net of the tail buffer a BUFx16f of its own,
placed at one corner of its loads. The estimate left the path 10.1 ps of
setup slack, while the routed net reached its farthest pin with a 263 ps
slew and sign-off read -27.1 ps. Timed on the global routes of every net,
the path read -33.5 ps. A second session therefore times the first round's
result on global routes alone, mends setup with 10 ps of margin (buffers
allowed, none removed) and hold with 5 ps, and legalizes and routes the
changed nets globally in the same way, before detailed routing. In run
layout-v22 it put 18 buffers in and resized 142 cells, and sign-off read the
path at +11.7 ps. The round runs apart from the first, since with the
extracted parasitics still loaded the estimates from global routes read far
from both (+58.6 ps of setup and -21.9 ps of hold). It does not repair slew
or capacitance, because ``repair_design`` walks every net and stops on nets
whose global routes from the base flow no longer reach all their pins.
Sign-off, our own checks and the hand-off views read this variant.

Spare cells
-----------

Once the chip's base masks are cut, a fault in the lane can only be fixed in
metal, by wiring up cells that are already placed. The layout therefore
holds spare cells, which the flow places at the end of the clock tree stage.
The spares change no function: every input is tied through a tie cell, every
output is left open, and no spare is on a clock tree or in a scan chain until
a fix uses it. They came in with release 1.3, as a placement ECO on the
earlier layout (release 1.1's, with the fine step added to it as an ECO in
release 1.2). The figures below that name run stepfine-v12 or run spares-v13
were measured on that earlier layout, and ``make check-spares`` measures
those of this layout on its signed database.

What the spares must serve
~~~~~~~~~~~~~~~~~~~~~~~~~~

We size the spares for three kinds of fix:

* A small logic fix anywhere in the block: an inverted condition, an extra
  term in an enable, a gated flag. That takes a few gates, and on a clk_lane
  path (1 ns, 11.2 ps of setup slack at the worst path in run
  stepfine-v12-release) it can only afford a short wire, so a complete set of
  kinds must stand within about 30 um of every cell.
* A fix the size of the fine step, the one late change we have measured. As
  an ECO on the earlier layout (run stepfine-v12) it added 140 gates, 4
  clk_qtr flops and 8 hold buffers, spread over x 144 to 243 um and y 69 to
  119 um: the response word's read multiplexer and ``registers`` in the ring
  interface, and ``pair_step`` in the adaptation unit. By kind they were
  19 NAND2, 16 AO21, 15 OA211, 15 OR2, 12 INV, 11 OR3, 8 AND2, 7 OA22,
  6 NOR2, 6 OAI21, 4 OA21, 4 OAI22, 4 AOI21 and 13 other complex gates. These
  paths run at clk_qtr (4 ns) and clk_half (2 ns), so such a fix may use
  every spare within 45 um of the gate that it replaces.
* A new flop in any clock domain, which must be a scan flop, join a leaf of
  its domain's tree and enter one of its scan chains.

Mix
~~~

Every cluster holds the same mix. The gates follow the kinds that the fine
step ECO added, folded onto the smallest drive that the flow may use and RVT,
as are most of the lane's gates. A fix can build any function from NAND2 and
INV, but a complex gate does in one cell what takes two or three of them,
which matters when few clusters are in reach. XOR2 and XNOR2 are there for
the arithmetic of the canceller and the adaptation unit, and the buffers for
a hold or fanout repair that the fix itself needs.

==================================  =====  ======  ===========================================
Kind                                Count  Inputs  Use
==================================  =====  ======  ===========================================
``INVx1_ASAP7_75t_R``               3      1       inversion
``NAND2x1_ASAP7_75t_R``             3      2       general logic
``NOR2x1_ASAP7_75t_R``              2      2       general logic
``AND2x2_ASAP7_75t_R``              2      2       enables
``OR2x2_ASAP7_75t_R``               2      2       enables
``OR3x1_ASAP7_75t_R``               2      3       decodes
``AO21x1_ASAP7_75t_R``              3      3       read multiplexers, set terms
``OA21x2_ASAP7_75t_R``              1      3       gated terms
``OA211x2_ASAP7_75t_R``             3      4       read multiplexers
``AO22x1_ASAP7_75t_R``              2      4       two-way multiplexers
``OA22x2_ASAP7_75t_R``              1      4       gated pairs
``OAI21x1_ASAP7_75t_R``             2      3       inverted terms
``OAI22x1_ASAP7_75t_R``             1      4       inverted pairs
``AOI21x1_ASAP7_75t_R``             1      3       inverted terms
``XOR2x2_ASAP7_75t_R``              1      2       arithmetic, parity
``XNOR2x2_ASAP7_75t_R``             1      2       arithmetic, comparison
``BUFx2_ASAP7_75t_R``               2      1       hold and fanout
``BUFx4f_ASAP7_75t_R``              1      1       drive
``SDFHx1_ASAP7_75t_L``              2      4       new flops, as every flop of the lane
``TIEHIx1_ASAP7_75t_R``             1      0       a constant 1 for a fix
``TIELOx1_ASAP7_75t_R``             1      0       a constant 0 for a fix
==================================  =====  ======  ===========================================

That is 33 gates, 2 flops and 2 spare tie cells, 37 spares with 91 inputs.
The inputs are tied low by seven more ``TIELOx1_ASAP7_75t_R`` cells, 13
inputs each, so each tie net stays inside its cluster. A cluster then has 44
cells and about 4.6 um2 of cell area. ``SDFHx1`` is on the flow's don't-use
list (``SDF*``), like every scan flop, because the flow puts scan flops in
by its own script and never lets the resizer choose one. The spares are
created the same way, and every other spare kind is one that the flow may
use.

A gate of a kind outside the mix is built from two or more spares:

=========  ========================================
Kind       Built from
=========  ========================================
AND3       ``OA211`` with both OR inputs joined
AND5       ``OA211``, ``OA211``
OR5        ``OR3``, ``OR3``
NOR3       ``OR3``, ``INV``
MAJ        ``OA21``, ``AO21``
AO221      ``AO22``, ``OR2``
AOI221     ``AO22``, ``NOR2``
OA222      ``OA22``, ``OA21``
AO32       ``AND2``, ``AO22``
AO222      ``AO22``, ``AO21``
OA31       ``OR3``, ``AND2``
OA33       ``OR3``, ``OR3``, ``AND2``
=========  ========================================

Count and place
~~~~~~~~~~~~~~~

The core is divided into a grid of 8 columns and 4 rows, numbered from the
south-west corner, and each grid tile holds one cluster at its centre. The
tiles of columns 4 to 7 and rows 2 to 3, which cover the ring interface, the
registers and the adaptation unit's ``pair_step``, hold two clusters each, a
quarter of the pitch west and east of the centre. A centre that falls on a
macro row, its halo or a channel moves north or south into the band,
5.36 um beyond the row's edge (the 2.16 um halo and half a cluster's
height), so that its cells still find free sites. The tiles follow the core
of the layout. On the core of the earlier layout (241.92 x 118.80 um) a tile
was 30.24 x 29.70 um, the ring tiles began at x 123 um and y 62 um, and the
moved centres stood at y = 94.0 um below the north row and y = 29.1 um above
the south row.

That gives 40 clusters, 1,320 gates, 80 flops and 80 spare tie cells, 1,480
spares, and with the 280 input tie cells 1,760 new cells and about 185 um2.
On the earlier layout that was 1.8% of the 95,803 cells of run stepfine-v12,
and the spares raised the utilization by 0.6 points, to 57.4% (run
spares-v13). The grid pitch is set by the 30 um that a clk_lane fix can
afford. The mix and the second clusters were set by the fine step ECO
replayed on the spares: each of its 152 added cells, at its place in run
stepfine-v12, took the nearest free spare of its kind (or the spares of its
recipe above) within 45 um, most constrained first. With one cluster of the
first, smaller mix in each tile, 33 of them found none (the review of the
spare-cell plan, finding Z1). Two clusters in the ring tiles still left one
OAI21 and two OA211 without a spare in the first placement session of the
plan, and the mix was changed once for that. On the signed database of run
spares-v13 all 152 cells found a spare. ``make check-spares`` replays a
smaller fix on the fine step's registers in every signed database (see
`Checking the spares`_).

The farthest distance, along x plus y, from a cell of each unit to the centre
of the nearest cluster, for the cells of run stepfine-v12 on the earlier
layout (a gate belongs to the unit of the first register that its output
reaches, as in `Floorplan`_):

==================  ======  ================  =====================
Unit                Cells   Farthest (plan)   Limit for each kind
==================  ======  ================  =====================
Canceller           42,742  29.8 um           40 um
Adaptation          29,597  29.8 um           40 um
Tail buffer         6,763   29.0 um           40 um
Slicer              5,685   28.5 um           40 um
Ring interface      4,350   33.7 um           40 um
Snapshot store      3,647   28.1 um           40 um
Receive front end   2,051   29.4 um           40 um
Clocks and resets   41      28.4 um           40 um
==================  ======  ================  =====================

The limit adds the spread of a cluster's cells around its centre, about
4 um once they are legalized into free sites, to the planned distance. The
ring interface's farthest cell (x 177.5 um, y 4.5 um) lay beside the south
macro row, 33.7 um from the nearest centre. After legalization the farthest
distance to a spare of each kind was 30.8 to 35.9 um on the signed database
of run spares-v13. This layout is held to the limits, not to the planned
figures, and ``make check-spares`` measures each unit's distance on its
signed database.

Flops and ties
~~~~~~~~~~~~~~

A spare flop has its ``CLK``, ``D``, ``SE`` and ``SI`` tied low, so the
clock trees keep exactly their sinks and no chain changes. Its ``QN`` is
open. Every spare, its input tie cells and its tie nets are named
``spare_C_R_K_...``, where C and R are the grid column and row and K the
cluster of the tile (0 or 1), so a fix and the checks can find them by that
prefix alone.

Placement in the flow
~~~~~~~~~~~~~~~~~~~~~

The flow places the spares itself (``flow/spare_cells.tcl``) at the end of
the clock tree stage, after the tree's timing repair at SS and FF and before
the hold repair of mode scan and global routing. Before the stage,
``flow/spares_plan.py`` reads the plan from this section, so the mix, the
recipes, the grid, the clearance, the reach and the unit limits above are the
flow's input and keep their wording and table format. The script works in
three steps:

1. Each cluster's spares and input tie cells are created at its centre,
   named as above.
2. Every other cell is locked and the design is legalized, so only the
   spares move, into the sites that the tree and its repair left free. In
   run spares-v13 the farthest spare came to rest 4.16 um from its centre.
   A moved centre below the north row stands only 2.7 um inside its tile,
   and in run layout-v20 two spares of a ring tile came to rest 0.7 um south
   of it. A spare outside its own tile is therefore moved back two rows
   inside the tile and legalized again with every other cell locked, then
   four, eight and sixteen rows in while any spare stays outside, and the
   stage fails if one still does.
3. Each cluster's input pins, in order along x, are shared out in runs among
   its seven input tie cells, also in order along x, so every tie net stays
   short.

No cell is marked don't touch, because the flag would stay in the database
and stop a later fix from rewiring a cell's pins (ODB-0370). From there on the
spares are placed cells like any other, and the tie nets are routed with the
rest. A later legalization can shift a spare by a few sites. The
scan-mode hold step after the tree legalizes the design once more, and in
run layout-v21 it moved one input tie cell of a ring tile a row south, out
of its tile, so the closing ECO moves every spare outside its tile back in
the same way. The scan chains
are stitched before global placement and the clock tree is built before the
spares exist, so no spare joins a chain or a tree. The closing ECO locks the
spares with every other cell that its repair leaves alone.

The sign-off configuration of the lane judges the layout with its spares. It
has no ``[frozen]`` table and no size goal for them, since they are part of
the flow. Two of its faults, a spare input left open and a spare flop clocked
from a clk_qtr leaf, must each fail ``make check-spares``, which runs with the
other own checks after sign-off.

Checking the spares
~~~~~~~~~~~~~~~~~~~

``make check-spares`` reads the signed database and the plan, and fails
unless all of these hold:

* Every spare carries a name of the grid and stands in its own tile. Every
  cluster holds exactly the mix and its seven input tie cells, and no cluster
  lies outside the plan.
* Every spare kind but ``SDFHx1`` is one that the flow may use.
* Every spare input is on a net that a spare tie cell drives and that feeds
  spares alone, and no spare output is connected.
* Every spare flop is clocked from its tie net and is in no scan chain.
* No cell of the database is marked don't touch.
* In each unit, every cell has a spare of each kind within the unit's limit.
* The replay below leaves no cell without a spare.

It also lists the utilization of the core and the area of the spares, for the
run record.

The replay builds a fix on the registers that the fine step changed. The
fine step is synthesized with the rest of the lane, so no list of the cells
that it added exists. ``scripts/spare_replay_list.tcl`` takes instead the
fanout-free input cones of the twelve registers listed in
``tests/cases/spares/replay_registers.txt``: the four
``registers.step_fine[3:0]`` flops, the four ``adapter.pair_step[3:0]`` flops
and ``registers.response_word[11:8]``. A cone runs back to the next register,
latch, macro, clock gate or port. A cell joins it only when every load of its
output is one of the twelve registers or a cell already in the cones, so
logic that also feeds other registers stays out, as a fix would reuse it.
Each cell of the cones then takes, at its own place, the nearest free spare
of its kind, or the spares of its recipe, within 45 um, the cells with the
fewest candidates first, and the check fails if a cell is left. On the
synthesized netlist the cones hold 54 cells. Placement and routing add
buffers and resize cells, so the count on the signed database is the one
that the check prints. The replay is smaller than the fine step ECO was
(152 cells with its flops and hold buffers, run stepfine-v12), which is the
fix that the mix was sized for.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only fix changes signal wires and vias from V1 to M7, the layers on
which the flow routes (pins of the cells are on M1, reached through V1, and
the port pins on M4 and M5). It moves, adds, removes or resizes no cell,
leaves the fill, taps, decaps and every shape on M1 and below as they are,
and does not touch the M8 and M9 grid.

* A gate is used by taking the inputs that it needs off their tie net and
  wiring them, and its output, to the functional nets. Inputs that it does
  not need stay tied.
* A flop is clocked from a leaf net of its domain, one whose driver is a leaf
  buffer of that clock. The leaf must be ungated, unless the fix's mapped
  netlist puts the flop behind a functional clock gate, and then it is that
  gate's leaf, as the fine step ECO chose its flops' leaf. About a quarter
  of the leaves were gated on the earlier layout (212 of 807 in run
  stepfine-v12, and 24 of the 32 of clk_ring), and for every cluster the
  nearest clk_ring leaf was a gated one, so the nearest leaf is not simply
  taken. There every ungated leaf had a spare flop within 25 um. The flop's
  ``SE`` goes to the nearest ``scan_en`` buffer net and its ``SI`` and
  ``QN`` into a chain of the same domain, directly after the unchanged flop
  nearest to it and never at the chain's end. The chain then gets one flop
  longer and, since ``SDFHx1`` has only ``QN``, one inversion more, which the
  scan chain table records. ``make check-clocks`` then holds the flop to the
  skew targets.

The fix is a flow variant of its own with its own sign-off configuration. Its
``[frozen]`` table starts from the signed database of this layout (the
closing ECO's, variant ``eco``) and keeps ``base_layers`` (the same cells in
the same places, fill too) beside ports, pins, pin order, outline and
placement. It does not keep ``logic``, because a functional fix changes the
logic by definition (sign-off names every register downstream of the
change), and equivalence with the fix's RTL judges the function. It keeps
``clock_tree`` with every used spare flop under ``except``, since each is a
new sink. ``make check-spares`` with ``SPARES_START`` set to that database
also compares every cell's name, kind, place and orientation with it and
fails on any difference.

Resets
======

Both resets are asynchronous active-low inputs, each taken through a two-stage
synchronizer in its own clock. Every flop has a synchronous reset or none,
because no ASAP7 scan flop has an asynchronous one. Every control register
(flags, valid bits, counters, state) has a reset, except the handshake flops
of the FIFOs' ring halves and the synchronizers, which settle from their
inputs within a few cycles of their clock, and the ring node's
``lane_reset_untold``. After a lane reset the lane halves wait for the
synchronizers and handshake flops (below). ``lane_reset_untold`` records a
lane reset until the host's resend is taken, and the ring reset must leave it
alone, because a ring reset that meets or follows a lane reset tells the host
nothing about the lane. It powers up at an arbitrary value, and the lane
reset at power-up sets it. Registers without a reset hold data only (samples,
windows, canceller rows, errors, decisions, transmit words, and the macro
address and data registers), and are written before they are read. Both resets
are applied at power-up, and after that either can be applied alone.

===============  ====================================================  ==========================================
Reset            Clears                                                Keeps
===============  ====================================================  ==========================================
``rst_lane_n``   Pipeline flags, taps (0), dc_acc (0),                 Macro contents (an access already granted
                 O and the save offset (TAPS - 1), tail valid bits     completes), overrun bit, ring node, which
                 and pointer, ``phase``, burst control and loaded,     the reset puts in the nack state
                 snapshot store state, registers (reset values),
                 lane halves of the FIFOs through the handshake below
``rst_ring_n``   Ring node, its outstanding count and overrun bit,     Everything in the lane, registers included,
                 ring halves of the FIFOs through the handshake        and the ring node's ``lane_reset_untold``
===============  ====================================================  ==========================================

The lane reset drives clk_lane, clk_half and clk_qtr logic. While it is
asserted both divider gates pass every edge, so the divided registers see
clk_lane edges and load their reset values. Paths inside those domains are
then short of their period, which does no harm because only constants and
unused data are captured. What each reset does at the ports, the ring node's
answers during a lane reset included, is given in the interface document,
section "Resets at the ports".

A lane reset cuts the registers off from the ring node, and a ring reset does
the same from the other side. The two halves of both FIFOs are therefore
reset together by a four-phase handshake through the synchronizers, led by
the lane half. The lane half is a state machine of six states in a 3-bit
code, and bit 2 is the request, so the request leaves a flop:

=========  =======  ==============================================  ============================================
State      Request  Lane half                                       Next
=========  =======  ==============================================  ============================================
RUN        0        In traffic                                      FREEZE when busy is seen
FREEZE     1        Out of traffic, pointers held until the         ZERO when the acknowledge is seen
                    acknowledge is seen
ZERO       1        Pointers zeroed                                 SETTLE
SETTLE     1        Pointers zeroed                                 RELEASE when busy is low
RELEASE    0        Out of traffic, pointers held at zero           RUN when the acknowledge is low, RESTART
                                                                    when busy is seen
RESTART    0        Out of traffic, pointers held                   FREEZE when the acknowledge is low and the
                                                                    flush wait is over
=========  =======  ==============================================  ============================================

Every clk_qtr edge at which the lane reset is asserted puts the lane half in
RESTART, whatever its state, and clears its flush count. The two unused codes
move on as RESTART does. The handshake runs as follows:

1. A ring reset makes the ring half hold its pointers and set a sticky flag
   (ring reset seen), which it sends to the lane half as busy. A lane half in
   RUN that sees busy freezes. It stops pushing and popping, holds its
   pointers (it does not clear them) and raises its request. A lane reset
   puts the lane half in RESTART instead, with the request low.
2. After a lane reset the lane half waits in RESTART for 12 clk_qtr cycles
   from the first clk_qtr edge after the reset, and in every case until the
   acknowledge is low. It then raises its request (FREEZE).
3. The ring half sees the request, zeroes its pointers, clears its sticky
   flag once its own reset has ended, stays out of traffic and answers a
   cycle later.
4. The lane half sees the answer and zeroes its pointers. Once busy is low it
   withdraws the request (RELEASE).
5. The ring half sees the request withdrawn, returns to traffic a cycle later
   and withdraws its answer.
6. The lane half sees the answer withdrawn and returns to traffic last. A
   ring reset that it sees in RELEASE sends it to RESTART without the 12-cycle
   wait, so it waits for the old answer to fall before it asks again and never
   takes an old answer for a new one.

The 12 cycles (48 ns) cover four clk_ring cycles and the acknowledge
synchronizer. The request has been low since the first edge of the lane
reset, so by the end of the wait the request synchronizer, the ring half's
handshake flops and the acknowledge synchronizer hold values of their inputs.
This holds at power-up too, when every flop starts at an arbitrary value, and
we need it because a stale acknowledge would otherwise be taken for the
answer to the new request. The lane half could then run while the ring half
still zeroes its pointers, and the node would come up before the handshake
had ended.

A half zeroes its pointers only while the other is frozen, so neither
synchronizer ever sees a Gray pointer move backwards, which would read as up
to four entries that were never written. A half that is out of traffic
accepts writes and drops them, so the registers never stall on a response.
The ring node takes no request while its halves are out of traffic.

The ring halves leave traffic only when the lane halves ask, 12 cycles after
the lane reset, so the ring node learns of a lane reset from a level of its
own. The lane sets it (lane recovering, in clk_qtr) at the first clk_qtr edge
of a lane reset and clears it once the lane halves of both FIFOs are in RUN,
and the node samples it through a two-flop synchronizer in clk_ring. While the
node sees the level, it is down. It nacks new requests in their own slots and
the outstanding ones in free slots, oldest first, and it drops the responses
left in the response FIFO. The node also counts either FIFO's ring half out of
traffic as down, so the two handshakes need not end in step.

The node keeps its nack state in two flags, and refuses a request while
either is set unless the request is of kind 6 or 7 and nothing is
outstanding. ``refusing`` is set by every nack that the node sends and is
cleared by the ring reset or by a request taken. ``lane_reset_untold`` is set
at every clk_ring edge at which the node sees the level high and is cleared
only by a request taken. A ring reset therefore ends a nack state that nacks
started, while a lane reset's nack state lasts until the host's resend is
taken. This holds whatever ring reset meets or follows the lane reset, even
one that falls while the lane reset's handshake is ending, when the level can
fall during the ring reset's handshake, or one that comes after the lane has
recovered but before the host's next request. The outcome at the ports for
every overlap is given in the interface document, section "Resets at the
ports".

The minimum lengths come from the synchronizers. ``rst_lane_n`` passes two
clk_lane flops. A low pulse longer than one clk_lane period plus the first
flop's setup and hold time is sampled low at least once, which rounds up to 2
cycles. One cycle of the internal reset is enough for all three synchronous
domains, because both divider gates pass the edge that ends it. At that edge
the lane halves of the FIFOs enter RESTART and clear their flush counts, and
the recovery level is set. The handshake then runs on its own after the
reset. ``rst_ring_n`` gives 2 clk_ring cycles by the same argument, and the
sticky flag in each FIFO's ring half keeps the handshake going after the pin
has risen. We specify one cycle of margin on each:

===============  ======================
Reset            Minimum low time
===============  ======================
``rst_lane_n``   3 clk_lane cycles
``rst_ring_n``   3 clk_ring cycles
===============  ======================

At these lengths, alone or together, both resets clear every handshake from
any start state. After power-up no request has been executed, every register
holds its reset value and the ring node is in the nack state, so the first
request that it takes is the host's first request of kind 6 or 7.

The time at which the ring node takes requests again after ``rst_lane_n``
rises does not depend on the reset's length, because the handshake starts only
after the reset. With E2 the clk_lane edge at which the internal reset falls
(see `Clocks`_), the steps are these. Each step's edges are counted from the
event that ends the step before, and its time from the rise of the pin:

=====================================================  ========  ===========  ===============
Step                                                   Clock     Edges        After the rise
=====================================================  ========  ===========  ===============
Internal lane reset falls                              clk_lane  E2           1 to 2 ns
Flush wait over, lane halves ask (FREEZE)              clk_qtr   13th         53 to 54 ns
Ring halves see the request, zero their pointers       clk_ring  2, 3, 4      83 to 94 ns
and acknowledge
Lane halves see the acknowledge, pass ZERO and         clk_qtr   2, 3, 4, 5   101 to 114 ns
SETTLE and withdraw the request (RELEASE)
Ring halves see it withdrawn, then return to traffic   clk_ring  2, 3         123 to 144 ns
and drop the acknowledge
Lane halves see the acknowledge fall, enter RUN, and   clk_qtr   2, 3, 4      137 to 158 ns
the recovery level falls
Node sees the level low and comes up                   clk_ring  2, 3         163 to 184 ns
=====================================================  ========  ===========  ===============

A request that arrives in the cycle that starts at the edge at which the node
comes up is the first one that it can take, and a request may wait up to one
more clk_ring cycle for that edge, so the node takes requests again about 165
to 195 ns after the pin rises. The first edge of each step may come
anywhere within a period of its clock, which gives the spread. The times take
every synchronizer at the first edge after its input changes. Each of the five
crossings (request up and down, acknowledge up and down, level down) that
resolves one edge late adds a period of its clock, up to 38 ns in all. The
node also comes up only once every request that was outstanding at the reset
has been nacked, one free slot each.

Scan
====

In mode scan every flop is shifted from the ``clk_lane`` pin at 100 MHz
(clk_scan) with the divider gates open and the ring clock mux on
``clk_lane``. ``scan_en`` opens every functional clock gate and selects the
scan inputs. Every flop is a scan flop. The macros take no chip enable while
``scan_en`` is high (the wrapper input ``shift``), so a scan shift never
writes them. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0,
and the flow stitches 16 chains by these rules:

- A chain stays inside one functional clock domain. A synchronizer belongs to
  the domain that it feeds.
- The chains are shared out among clk_lane, clk_half, clk_qtr and clk_ring in
  proportion to their flop counts, at least one each, and are balanced in
  length within a domain.
- No chain ends on the first stage of a synchronizer.
- ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. The clk_ring
  chain is always chain 15, and mode func times ``scan_in[15]`` and
  ``scan_out[15]`` against clk_ring, so the chain's tail is not a crossing
  into clk_lane. The other chains pair with their ports from west to east.

``scan_mode`` and ``scan_en`` are static in each mode, low in func and high in
scan.

Crossings
=========

No path among the three synchronous clocks is false, and only the tap
broadcast is a multicycle path. Every other path among them is single cycle by
the edge relation, that is, it has the time from its launching edge to the
next edge of the capturing clock.

.. list-table::
   :header-rows: 1
   :widths: 12 12 44 32

   * - From
     - To
     - Signals
     - Timing
   * - clk_half
     - clk_lane
     - Taps and 3h into the canceller's tap copies
     - Multicycle, setup 2 and hold 1, tied to ``copy_en``, which is high in
       cycles of phase 1 and 3 (those that end on a clk_half edge). Assertions
       in ``echo_canceller``, and a testbench checker bound there on RTL,
       check that phase and that the copies load only then.
   * - clk_lane
     - clk_half
     - Error words, windows and flags from S7 and the pair register,
       ``phase``
     - 1 ns
   * - clk_qtr
     - clk_half
     - Restore bus into the accumulators, restore strobe, save grant,
       ``step`` and ``step_fine``
     - 2 ns
   * - clk_half
     - clk_qtr
     - Save data into the macro input registers, err_mean and flags into
       LAST_SAVE
     - 2 ns, with clk_half and clk_qtr built within 30 ps there
   * - clk_qtr
     - clk_lane
     - Restore bus into dc_acc and O, restore strobe, restore and save state
       into the late check, register fields
     - 1 ns
   * - clk_lane
     - clk_qtr
     - Event capture (burst events, save due), offsets in the save data
     - 1 ns
   * - clk_ring
     - clk_qtr and back
     - FIFO words, Gray pointers, handshake requests, answers and busy, the
       lane recovery level
     - Two-stage synchronizers, each path bounded by ``set_max_delay`` 4.0 ns
       with ``set_false_path -hold``
   * - Pins
     - clk_lane, clk_ring
     - ``rst_lane_n``, ``rst_ring_n``
     - Two-stage synchronizers, ``set_max_delay`` 1.0 ns from the pin with
       ``set_false_path -hold``

Floorplan
=========

Data flows west to east. The converters abut the west edge, the framer and
MAC sit east, the register ring enters from the north and the tester from the
south. The die is a 2:1 rectangle with its long axis east-west.

The floorplan script sizes everything from the synthesized netlist and TAPS,
so no dimension needs to be kept in step with the RTL by hand. It works in
four steps:

1. It sums the standard-cell area, counting every flop at the area of its
   scan twin and leaving out taps, and adds the macros (16.72 x 21.6 um each,
   3,611.5 um2 for ten).
2. It divides the sum by the 54% starting utilization to get the core area,
   and solves for a 2:1 die with a 2.16 um margin around the core. The core
   height is rounded to a multiple of 2.16 um (eight rows), because the macros
   sit on the M4 track grid and the north row must still end flush with the
   core edge.
3. It assigns every register to the west column, the east column or the band
   by its instance path, and every gate to the first register whose input
   cone reaches it. Each column gets the width that holds its cells at the
   density of the band's free area (cell area over core area less macros).
4. If the band is then narrower than the north macro row plus two channel
   widths, the core grows by eight rows and the columns are sized again.

The west column holds the clock gates and reset synchronizers at the
``clk_lane`` pin, the front end behind ``adc_data`` and the tail buffer and
DAC registers behind ``dac_data``. The east column holds the ``dec_data``,
``tx_data`` and burst port registers, burst control and, in its north-east
corner below the ring pins, the ring node, FIFOs and registers. The band is
meant for the canceller as two rows of eight slices and the slicer, with the
adaptation unit and the tap spine between the rows along the centre line, so
the tap bus reaches all sixteen slices over the shortest wires. No region is
fenced. The columns fix where the macro rows and the ring pins go, and the
placer draws each unit toward its pins and macros.

The macros stand in two rows, flush with the north and south core edges and
centred on the band. Words 0 to ceil(P/2) - 1 of the P pairs are in the north
row, west to east, and the rest in the south row, so at TAPS = 16 the north
row holds words 0 to 2 and the south row words 3 and 4. A fakeram7_128x64 has
all pins on its west edge on M4, and M1 to M4 are obstructed over it, so it is
never rotated. In each pair the active macro is mirrored (MY) and the
last-good macro is R0, so both pin edges face a shared 10.044 um channel and a
pair is 43.48 um wide. Pairs abut back to back, and the north row of three
pairs is 130.45 um long.

Each channel is a hard placement blockage and carries routing only. It takes
about 205 nets to its mouth (64 write data and 7 address bits shared, 128 read
data bits, four enables and the clock), against about 640 vertical tracks on
M3, M5 and M7 in 10 um, which leaves room for the straps. The copy select and
the macro input registers sit at the channel mouth, with room for about five
hold buffers on each of the 75 input nets of a pair.

=======  ===========================================================  =====  =====
Edge     Pins                                                         Count  Layer
=======  ===========================================================  =====  =====
West     ``clk_lane`` and ``rst_lane_n`` at the middle,               163    M4
         ``adc_data``, ``dac_*``
East     ``tx_*``, ``dec_*``, ``burst_*``                             76     M4
North    ``clk_ring``, ``rst_ring_n``, ``ring_*``, east of the        106    M5
         north macro row
South    ``scan_*``                                                   34     M5
=======  ===========================================================  =====  =====

Signals route on M1 to M7. The grid has the stock M1 and M2 rails and M5 and
M6 straps, and adds M7, M8 and M9 straps. M8 and M9 carry the chip grid, so
the supply pins are on the M9 straps. The macros take their supply from their
M4 rails through M5 straps of their own that meet the core's M6 straps.
Static IR drop must stay within 3% per rail, counting 2.5 mW for every macro
at all times (25 mW for ten, 15 mW in the north row and 10 mW in the south
row). The block is signed off flat as one level, so that limit is not shared
out.

The drop is judged with the chip's bumps as the supply. We assume flip-chip
bumps on a 43.2 um square grid (four times the M9 strap pitch of 10.8 um),
VDD and VSS alternating like a checkerboard, each on a 16 um pad. The bump
columns lie midway between a VDD and a VSS strap on M9, so every pad covers
one strap of its own net over 16 um. At TAPS = 16 that gives 18 bumps over
the die (9 on each net), and each feeds its strap at nine points 2 um apart.
M9 is thin (about 0.4 ohm a square), so a single point under each bump, as in
run route-taps16-fix, read a drop more than four times the limit. With M8 and
M9 straps every 21.6 um the macros in the north row still dropped 3.17% of
VDD (run route-taps16-review), so both layers carry their straps every
10.8 um. They carry no signals, so the denser straps cost no routing. Chip
integration must keep the bump map aligned with the block's M9 straps.

Hold at the macros sets the clock placement. At FF an input register and five
BUFx2 give about 107 ps. The macro needs 50 ps of hold and the uncertainty is
10 ps, so its clock may trail the register's by at most 47 ps, and we build it
within 40 ps on the same leaf. The save data cross from clk_half to clk_qtr,
and two clocks each within 80 ps of clk_lane could differ by 160 ps, which
would take about nine buffers per bit on the whole snapshot. Both gates share
one root, so clk_half and clk_qtr are built within 30 ps at the save and
restore registers.

Sizing
======

TAPS is the one sizing parameter, and it sets the echo span covered, not the
rate. The architects accept 16 to 28. The snapshot holds 14 TAPS + 48 bits in
P = ceil((14 TAPS + 48) / 64) words, and there are P macro pairs,
ceil(P / 2) of them in the north row. The echo offset range (TAPS - 1 to 511)
and the window (TAPS + 15 symbols) follow TAPS as well.

========  ==============  ======  =========  ==============================
TAPS      Pairs (N, S)    Macros  North row  Least band (row + 2 channels)
========  ==============  ======  =========  ==============================
16 - 19   5 (3, 2)        10      130.45 um  150.54 um
20 - 24   6 (3, 3)        12      130.45 um  150.54 um
25 - 28   7 (4, 3)        14      173.94 um  194.02 um
========  ==============  ======  =========  ==============================

The first synthesis of the whole lane (run first_synthesis, flow synthesis in
ASAP7) gave these counts:

========  =======
TAPS      Cells
========  =======
24        135,952
16        98,411
========  =======

At TAPS = 16 the lane is about twice the 50,000 cells first estimated. Two
units make up the difference. A canceller slice maps to about 2,500 cells at
24 taps, which puts the sixteen slices near 40,000 against the 26,000
estimated. The adaptation unit's 8 x TAPS products map to about 22,700 cells
at 16 taps against the 7,000 estimated. TAPS = 16 is the nearest that the
legal range comes to the estimated size, so the lane is built with 16 taps,
five macro pairs and an echo offset range of 15 to 511. The planned size is
corrected to the about 91,000 cells of the first synthesis at TAPS = 16, and
the 50,000 stays as the first estimate.

Targets
=======

These are the specification's limits. Timing holds at SS, 0.63 V, 100 C with
5% OCV and extracted parasitics, and hold is also met at FF, in modes func and
scan.

============================  ================================================================
Target                        Value
============================  ================================================================
Setup uncertainty             3% of each period: 30 ps clk_lane, 60 ps clk_half, 120 ps clk_qtr,
                              300 ps clk_ring and clk_scan
Hold uncertainty              10 ps
External delay at the ports   350 ps west, 450 ps east, 5.0 ns north, 5.0 ns in mode scan
Insertion delay               350 ps clk_lane, 420 ps clk_half and clk_qtr
Skew                          80 ps within each domain, 80 ps between clk_lane and each divided
                              clock at crossing flops
SLVT cells                    At most 35%
Outline                       2:1, long axis east-west, 54% starting utilization
Routing                       Signals on M1 to M7, M8 and M9 for the chip grid, supply pins on M9
Static IR drop                3% per rail, 2.5 mW per macro
Throughput                    16 symbols per cycle each way (``rx_symbols_per_cycle``,
                              ``tx_symbols_per_cycle``)
Latency                       As in `Pipelines`_
Cells                         At most 182,000, twice the planned size of about 91,000
                              cells, which the frozen netlist synthesizes to at TAPS = 16
Die area                      At most 30,600 um2, the 2:1 outline at 54% starting
                              utilization of the frozen netlist
============================  ================================================================

RTL freeze
==========

The RTL, the testbench, the test cases and the reference model are frozen
again at the commit of this release. The release changes them for two
reasons. It merges the fine step, which earlier releases applied as patches
to a copy, and it fixes four faults at the ports: lane resets that the ring
node never reported, stale requests at power-up, split FIFO handshakes, and
a late burst that did not spend its restore. The layout is built from this
RTL by ``make flow``, closed by ``make eco`` and signed by ``make signoff``.

A later change to ``rtl/`` needs a reason from a report, a review finding or
a failing test, and the commit that makes it names that reason. A change
asked for as an ECO leaves these files as they are. It is a script on the
signed database, with any RTL or test change as a patch that ``make`` applies
to a copy, and a fix after the masks are cut uses the spares.
