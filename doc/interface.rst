===========================
Purslane-EC lane interface
===========================

``purslane_lane`` has 379 pins. The converters abut the west edge, the
framer and MAC drive the east edge, the register ring enters at the north and
the tester at the south. Every edge port is registered at its pin, and every
budget counts from the mean clock arrival at those port registers. The design
behind the ports is given in the document "Purslane-EC lane specification".

Ports
=====

=====  ===============================================  ===  ==========  ===================  ===============
Edge   Port                                             Dir  Width       Clock                External delay
=====  ===============================================  ===  ==========  ===================  ===============
West   ``clk_lane``                                     in   1
West   ``rst_lane_n``                                   in   1           asynchronous
West   ``adc_data``                                     in   128         clk_lane             350 ps
West   ``dac_data``, ``dac_valid``                      out  32 + 1      clk_lane             350 ps
East   ``tx_data``, ``tx_valid``                        in   32 + 1      clk_lane             450 ps
East   ``dec_data``, ``dec_valid``                      out  32 + 1      clk_lane             450 ps
East   ``burst_load``, ``burst_link``, ``burst_rx``,    in   1 + 7 +     clk_lane             450 ps
       ``burst_train``                                       1 + 1
North  ``clk_ring``                                     in   1
North  ``rst_ring_n``                                   in   1           asynchronous
North  ``ring_id``                                      in   6           clk_ring, strap      5.0 ns
North  ``ring_in_flit``, ``ring_in_valid``              in   48 + 1      clk_ring             5.0 ns
North  ``ring_out_flit``, ``ring_out_valid``            out  48 + 1      clk_ring             5.0 ns
South  ``scan_mode``, ``scan_en``                       in   1 + 1       static in each mode
South  ``scan_in``                                      in   16          clk_scan             5.0 ns, scan
South  ``scan_out``                                     out  16          clk_scan             5.0 ns, scan
=====  ===============================================  ===  ==========  ===================  ===============

That is 163 pins on the west edge, 76 on the east, 106 on the north and 34 on
the south. The external delay is the part of the period used outside the
block, so with the setup uncertainty a west path keeps 620 ps inside the
block, an east path 520 ps and a ring path 4.7 ns. In mode scan every pin is
timed on clk_scan, the ``clk_lane`` pin at 100 MHz. ``scan_out`` is
meaningful only in mode scan.

Data formats
============

============================================  ========================================================
Port                                          Format
============================================  ========================================================
``adc_data``                                  Sample k in bits 8k + 7 : 8k, signed, k = 0 earliest
``tx_data``, ``dac_data``, ``dec_data``       Symbol k in bits 2k + 1 : 2k, k = 0 earliest, Gray-coded
                                              PAM4: 00 = -3, 01 = -1, 11 = +1, 10 = +3
``dac_data``, ``dac_valid``                   ``tx_data`` and ``tx_valid`` after the transmit latency
``dec_data``                                  Decisions for the ``adc_data`` word taken the receive
                                              latency earlier, driven in every cycle
``dec_valid``                                 ``burst_rx`` of that word
============================================  ========================================================

Both latencies are given in the specification, section "Pipelines". The data
outputs follow their inputs whatever the valid bits say, because the data
registers have no reset. After power-up ``dac_data`` and ``dec_data`` are
defined once their pipelines have filled, and for up to 8 cycles after a lane
reset they can show words from before it while ``dac_valid`` and ``dec_valid``
are 0.

Burst ports
===========

The MAC drives the burst ports on clk_lane. A receive burst is a run of cycles
with ``burst_rx`` high, and the ``adc_data`` words of those cycles are the
burst. ``burst_train`` is high over the burst's training preamble, which
starts with the first cycle of ``burst_rx``. A transmit burst is a run of
``tx_valid``. ``burst_load``, high for one cycle with ``burst_link`` while
``burst_rx`` is low, asks for the restore of that link's snapshot before the
next receive burst. Every receive burst needs a ``burst_load`` of its own,
given after the burst before it has ended. A burst without one is late
(STATUS[1]): it decides with the taps in place and neither adapts, tracks DC
nor saves. A burst that begins while a restore is pending is late too. It
spends every restore pending at its start, even one that lands after the
burst has ended, so only a ``burst_load`` given after the late burst serves
the next one.

The MAC keeps these rules, counted in clk_lane cycles:

- Every receive burst has its own ``burst_load``, and ``burst_rx`` rises at
  least 24 cycles after it.
- After ``burst_train`` falls, ``burst_load`` waits at least 24 cycles.
- ``burst_train`` is high only while ``burst_rx`` is high, and rises only with
  it.
- A transmit burst does not overlap a receive burst.

For example, with ``burst_load`` in cycle 100, ``burst_rx`` may rise in cycle
124. If ``burst_train`` was last high in cycle 99, the next ``burst_load`` may
come in cycle 124 and the next receive burst in cycle 148. With these rules
kept, every snapshot is restored before its burst, no burst is late, and each
trained burst saves its link after it ends. The specification, section "Burst
contract", derives the least lead and spacings that the RTL needs, and what
happens when the rules are broken is listed under `Requests that meet`_.

Register ring
=============

The ring runs on clk_ring. A flit is 48 bits, valid while ``ring_in_valid``
(or ``ring_out_valid``) is high:

=====  =====  =============================================================
Bits   Field  Use
=====  =====  =============================================================
47:45  kind   1 read, 2 write, 3 read data, 4 write acknowledge, 5 nack,
              6 read that starts a resend, 7 write that starts a resend.
              Kind 0 is passed on untouched.
44:39  node   Node addressed, or the responding node's ``ring_id``
38:32  addr   Register address
31:0   data   Write data, read data, or 0 in acknowledges and nacks
=====  =====  =============================================================

Each clk_ring cycle the node registers ``ring_in_flit`` and ``ring_in_valid``
into ``ring_out_flit`` and ``ring_out_valid``, so a flit passes one cycle
late and unchanged unless the node takes it or answers it.
``ring_out_flit`` is meaningful only while ``ring_out_valid`` is high.

A request (kind 1, 2, 6 or 7) whose node field equals ``ring_id`` is taken off
the ring into the request FIFO, unless it is nacked for one of the reasons
below. Kinds 6 and 7 are taken as a read and a write. The slot of a request
taken then leaves empty, or carries a waiting response. The lane side executes
the requests one at a time in arrival order. Every request taken gets exactly
one response, with the request's address and this node's ``ring_id``: read
data, a write acknowledge, or a nack after a lane reset. Responses leave in
arrival order, each in the first empty slot, which is a cycle with
``ring_in_valid`` low or a slot freed by taking a request.

A request is outstanding from its taking until its response leaves, and the
node counts these in clk_ring. Every nack the node sends, for any of the
reasons below, puts it in the nack state, and so does every lane reset that
the node sees (step 3 under `Resets at the ports`_), even with nothing
outstanding. In that state it nacks every request addressed to it until one
arrives with kind 6 or 7 while nothing is outstanding. That request is taken,
unless a reason other than the nack state holds, and taking it ends the nack
state. A ring reset ends a nack state that nacks started, but not one that a
lane reset started. Outside the nack state kinds 6 and 7 are taken like kinds
1 and 2. Nacks go out as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Nack leaves
     - Overrun bit
   * - Four requests outstanding when it arrives
     - In its own slot
     - Set
   * - Nack state, unless the request is of kind 6 or 7 and nothing is
       outstanding
     - In its own slot
     - Unchanged
   * - Node down, from a ring reset or from seeing a lane reset until it
       takes requests again (step 6 under `Resets at the ports`_)
     - In its own slot
     - Unchanged
   * - Taken, and still outstanding when the node sees a lane reset
     - In the first empty slots, in arrival order
     - Unchanged

A request that arrives with four outstanding is nacked even if a response
could have left in its slot. A request nacked in its own slot was never taken
and has no effect. One nacked after the node saw a lane reset was taken and
may have been executed.

A host that keeps at most four requests outstanding per node is never nacked
for space. After a nack, a host waits until each of its requests to the node
has been answered. It then resends from its earliest nacked request in issue
order, with that request's kind changed to 6 or 7 and the kinds of the
requests after it left at 1 and 2. The host then sees its results in issue
order. A resend that is nacked again is repeated the same way. Note that a
nack in its own slot can reach the host before the responses to older
requests, and that requests the host sent after the nacked one are nacked too,
even if they arrive after every older response has left.

The resend kinds are needed because a nack can come from a condition that has
ended by the time the next request arrives. For example, a host writes a
snapshot word with four writes in consecutive slots: SNAP_SELECT (the link
register), SNAP_DATA_LO, SNAP_DATA_HI and SNAP_COMMAND = 2. The SNAP_SELECT
write arrives in the last cycle in which the node is down after a lane reset,
and it comes up at that edge. Without the nack state the other three writes
would be taken, and the command would write the data into the link left in
SNAP_SELECT, which is link 0 after the lane reset. The
node instead nacks all four. The host resends the SNAP_SELECT write as kind 7
and the other three as kind 2, and all four are taken.

A resend restores the order of the nacked requests only. After a lane reset
the registers hold their reset values, including writes that were acknowledged
before the nacked request, so a host that was nacked in a sequence of snapshot
accesses repeats the whole sequence, with its first request as kind 6 or 7.
Because every lane reset leaves the node in the nack state, a host sequence
that straddles a lane reset always meets a nack, even when nothing was
outstanding at the reset and no request arrived during it.

The host keeps this contract with the node:

- One host uses a node. The nack state and the count of outstanding requests
  belong to the node, so a second host's requests would be nacked or resent
  by rules that it cannot see.
- At most four requests are outstanding at a time.
- The first request after power-up, and the first one after any nack, is of
  kind 6 or 7, and no other request is. After a nack the host resends as
  described above.
- A nack does not say why it was sent, and a lane reset can also come between
  a nack and the resend that ends the nack state, in which case the resend is
  taken without a further nack. So after every nack the host writes its whole
  register set again, and until it has done so it does not rely on a value
  that it wrote or read before the nack.

The overrun bit (STATUS[2]) lives in the ring node. The node samples it when
it takes a read of STATUS and ORs the sample into that read's data, and it
clears the bit when it takes a write of STATUS with data[2] set. The
hardware sets it only on a nack for four outstanding.

Registers
=========

The registers live in clk_qtr behind a 7-bit address and hold 32-bit data.
Bits not listed read 0 and ignore writes. Addresses not listed read 0, and
writes to them, or to read-only registers, are acknowledged and ignored.

=====  ==============  ======  ============================================  ===========
Addr   Name            Access  Fields                                        Reset
=====  ==============  ======  ============================================  ===========
0x00   CONTROL         rw      [0] adapt_en, [1] dc_track_en, [7:4] step,    0x00000CC3
                               [11:8] step_fine
0x01   SLICER          rw      [7:0] level_inner, [15:8] level_outer         0x00006020
0x02   QUALITY         rw      [11:0] threshold                              0x00000040
0x03   SNAP_SELECT     rw      [6:0] link, [9:8] copy, [18:16] word          0x00000000
0x04   SNAP_DATA_LO    rw      Bits 31:0 of the snapshot word                0x00000000
0x05   SNAP_DATA_HI    rw      Bits 63:32 of the snapshot word               0x00000000
0x06   SNAP_COMMAND    w, r    Write [2:0] = 1 read word, 2 write word,      0x00000000
                               3 clear, 4 write echo offset. Read [0] busy,
                               [1] clearing.
0x07   STATUS          r, w1c  Sticky, cleared by writing 1:                 0x00000000
                               [0] load_during_rx, [1] late, [2] overrun,
                               [3] command_while_busy. Live, read only:
                               [8] restore pending, [9] save owed,
                               [10] clearing.
0x08   LAST_SAVE       r       [11:0] err_mean, [16] good, [17] saturated,   0x00000000
                               [18] diverged, [30:24] link, [31] a save has
                               happened since the lane reset
0x09   LANE_INFO       r       [7:0] TAPS, [15:8] SNAP_WORDS,                0x50450510
                               [31:16] 0x5045
=====  ==============  ======  ============================================  ===========

The lane reset sets every register to its reset value. The overrun bit
(STATUS[2]) is the exception and is never cleared by a lane reset, only by the
ring reset or a write of 1. The level fields are in ADC LSB, the threshold is
in quarter ADC LSB like err_mean, and step is the right shift of the LMS
update. step_fine is the shift of the fifth and later training updates after
a restore, and 0 there gives every update step (see the specification,
section "Adaptation and DC tracking"). LANE_INFO is shown for TAPS = 16.

Release 1.1 is the one release of this block without step_fine. Its
CONTROL[11:8] read 0 and ignore writes, so CONTROL resets to 0x000000C3
there. A host tells such a lane from this one by reading CONTROL, which
disturbs nothing. Here bits 11:8 read 12 after the lane reset and later the
last value written there, and on release 1.1 they always read 0. A read of 0
leaves the question open only where step_fine was written 0, and such a lane
adapts as release 1.1 does. A host that must still tell them apart (one that
takes over a lane after a ring reset, which keeps CONTROL, for example)
writes the value it read with bits 11:8 equal to step (bits 7:4), reads
CONTROL back and writes the old value again. Release 1.1 reads bits 11:8 back
as 0. A step_fine equal to step shifts every update as a step_fine of 0 does,
so this release probe changes no training, even one that runs between its
writes. With step 0 the probe would write 0 and show nothing. On such a lane
the host probes with another value only while adapt_en is clear, when no
update adapts.

A host that writes CONTROL with bits 11:8 clear gets the 1.1 behaviour on
both. Note that a 1.1 driver that changes CONTROL by read, modify and write
keeps step_fine at 12 on this lane (it reads 0x00000CC3 and writes, say,
0x00000C83 to set step to 8), so its later updates shift by 12. Such a
driver must write whole values or clear bits 11:8 to adapt as on 1.1.

Some fields have timing of their own:

- The SLICER fields act one clk_lane cycle after the register changes, on the
  words then moving into the error register.
- STATUS[0] and STATUS[1] are set at the second clk_qtr edge that ends or
  follows the cycle of their event, which is the port register of the ignored
  ``burst_load`` or the late burst's first word in S1.
- STATUS[9] is a clk_qtr copy of the save-owed state and may lag the rise of
  the train flag by up to 3 clk_lane cycles.
- LAST_SAVE is captured at the save grant edge, with the values that the save
  writes.
- A copy code of 3 is stored as 2 and reads back as 2.
- The command code is SNAP_COMMAND data[2:0]. Codes 0, 5, 6 and 7 start
  nothing, leave busy at 0 and set no status bit, even while busy.
- LAST_SAVE[18] diverged follows the rule of the specification, section
  "Snapshots", which compares the mean of each training's last four updates
  with that of its first four.

Snapshot host access
====================

The host reaches the snapshot macros through SNAP_SELECT, SNAP_DATA_LO,
SNAP_DATA_HI and SNAP_COMMAND. The snapshot layout is given in the
specification, section "Snapshots".

- Read word (1) reads word ``word`` of link ``link`` from the last-good copy
  for copy code 1, and from the active copy for codes 0, 2 and 3. The word
  lands in SNAP_DATA_HI and SNAP_DATA_LO.
- Write word (2) writes SNAP_DATA_HI and SNAP_DATA_LO as that word into the
  active copy (code 0), the last-good copy (1) or both (2 and 3).
- Clear (3) writes the cleared snapshot into both copies of every link, link 0
  first. It takes at least 128 clk_qtr cycles.
- Write echo offset (4) writes SNAP_DATA_LO[8:0] as the echo offset O of link
  ``link`` into the active copy. A value below TAPS - 1 is raised to TAPS - 1,
  and the raised value is stored. Every other bit of the active copy, and the
  whole last-good copy, keep their contents. The copy and word fields are
  ignored. SNAP_DATA keeps its value. If ``link`` is the loaded link, the
  last one restored since the lane reset (link 0 before any restore), the
  link's next save writes this O too. A burst that is running keeps replaying
  at the O that it was restored with.

A command takes the link, copy, word and data as they are when it is written.
busy is set from then until its macro access is done, or until the last link
of a clear. The write to SNAP_COMMAND is acknowledged when the command starts,
so the host polls SNAP_COMMAND until busy is 0. A read or write with a word
number of SNAP_WORDS or more (5 to 7 at TAPS = 16) is ignored: busy stays 0,
STATUS[3] is not set and SNAP_DATA keeps its value. A command written while
busy is dropped and sets STATUS[3], whatever its word number.

The macros power up undefined, so before the first burst the host either
writes every word of both copies of every link or runs the clear. A restore
takes the DC and echo offsets only from the active copy. To set the echo
offset of link 5 to 200, for example, the host writes SNAP_SELECT = 5,
SNAP_DATA_LO = 200 and SNAP_COMMAND = 4, and polls until busy is 0. The
command runs as one read-modify-write that no save or restore can split, so
it is safe while the link is training. The echo offset command works on
words of the active copy that have been written or cleared before. On a word
that was never defined, the other bits stay undefined.

The DC offset is trained, and every save writes it. It has no command of its
own, so the host changes it with a read (code 1) and a write (code 2) of the
active copy's word that holds it, between the link's bursts. A write with
code 2 is a plain write of the whole word. When it goes to the active copy of
the loaded link, the link's next save overwrites it, since a save writes every
word of the active copy. Writing a word to both copies would also copy that
word's tap and status bits into the last-good copy.

Resets at the ports
===================

The minimum reset lengths are given in the specification, section "Resets".
E1 is the first clk_lane edge after ``rst_lane_n`` rises and E2 the next one.

===============  ==============================================================================
Reset            At the ports
===============  ==============================================================================
``rst_lane_n``   The registers take their reset values at the third or fourth clk_lane edge
                 after ``rst_lane_n`` falls. From that edge ``dac_valid`` and ``dec_valid``
                 are 0 and words still in a pipeline are lost. A word presented in the cycle
                 in which ``rst_lane_n`` falls may still come out, and later ``adc_``, ``tx_``
                 and ``burst_`` inputs are ignored up to and including the cycle that starts
                 at E1. The cycle that starts at E2 is the first one taken. The ring node
                 answers as listed below.
``rst_ring_n``   From the third or fourth clk_ring edge after ``rst_ring_n`` falls until the
                 second edge after it rises, ``ring_out_valid`` is 0 and every arriving flit
                 is dropped, passing flits included. Flits that arrive up to and including
                 the cycle that starts at the first clk_ring edge after the rise are dropped,
                 and a flit that arrives in the cycle that starts at the second edge is the
                 first one that is passed on or answered. In the two clk_ring cycles after
                 the pin falls (three if its synchronizer resolves late) the node still
                 takes requests. Every request still outstanding when the reset reaches the
                 node, up to four, gets no response, and each of them may still take effect
                 on the lane side. The ring reset ends a nack state that nacks started. The
                 node then nacks its requests until the FIFO handshake ends, and such a nack
                 starts the nack state again. If a lane reset has come since the node last
                 took a request, the node stays in the nack state through the ring reset
                 (see below). The lane runs on.
===============  ==============================================================================

During a lane reset the ring node keeps its rule that every request taken
gets exactly one response. The node learns of the reset from a level that the
lane raises at the first clk_qtr edge of the reset and holds until the lane
halves of both FIFOs are back in traffic. The node samples the level through a
two-flop synchronizer in clk_ring and goes through these steps:

1. About 3 clk_lane cycles after ``rst_lane_n`` falls, the lane side is in
   reset and raises the level. The registers stop taking requests, and the
   lane halves of both FIFOs leave traffic and hold their pointers without
   clearing them.
2. For at most about 3 clk_ring cycles after that the node has not yet seen
   the level (two synchronizer edges and the edge that acts on it). It still
   takes requests, up to four outstanding, which wait in the request FIFO, and
   it sends the responses already in the response FIFO.
3. Then the node sees the reset and enters the nack state. From here on every
   new request is nacked in its own slot, and the responses left in the
   response FIFO are dropped.
4. The node nacks every request still outstanding, oldest first, in free
   slots.
5. Once the pin has risen, the lane halves wait 12 clk_qtr cycles and then run
   the FIFO handshake with the ring halves, which clears the pointers of both.
6. When both lane halves are back in traffic, the level falls. The node takes
   requests again once it sees the level low, both ring halves are in traffic
   and nothing is outstanding. This is about 165 to 195 ns after the pin
   rises, whatever the length of the reset, if the nacks find free slots. The
   specification, section "Resets", counts the steps. The node treats either
   ring half out of traffic as down, so the two FIFOs' handshakes need not end
   in step.

A request nacked in step 4 was taken, and may have been executed before the
reset. Step 3 puts the node in the nack state whether or not it nacks a
request, so the first request taken after the reset must be of kind 6 or 7
and arrive with nothing outstanding, and every earlier one is nacked in its
own slot. A plain read after a lane reset of which the host knew nothing is
therefore nacked, and the host learns of the reset from it.

The lane reset and the ring reset can overlap in any way, and one rule covers
every case. A request that is outstanding when the node sees the lane reset,
including one taken between the fall of ``rst_lane_n`` and that moment, is
nacked in a free slot as in step 4, unless a ring reset comes before its nack
has left and drops it without a response. The node takes nothing during a
ring reset and its handshake, so a lane reset that falls then leaves such
requests only from the few cycles between the end of the handshake and the
moment the node sees the lane reset.

The nack state that a lane reset starts is not ended by any ring reset, only
by taking the host's resend. The node therefore ends in the nack state after
every lane reset, whether a ring reset meets the lane reset, falls while the
lane reset's handshake is ending, or comes after the lane has recovered but
before the host's next request. The lane reset at power-up leaves the node
in the nack state in the same way, and the host's first request of kind 6 or
7 ends it. A ring reset alone, with no lane reset since the node last took a
request, leaves the node out of the nack state, apart from the nacks that it
sends during the ring reset's handshake.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Save, restore, host access and clear in one clk_qtr cycle
     - One grant per edge, in the order save, restore, host access, clear. A
       loser waits, and each macro word ends with the last write granted to
       it.
   * - Restore while a save is owed
     - The restore waits for the save's grant.
   * - Host access and a save or restore of the same link
     - Grant order. A host read (code 1) and write (code 2) of a link that the
       MAC is training can undo a save, so the host changes a word with them
       only between the link's bursts.
   * - Echo offset command (4) and a save of the same link
     - The command's read and write are never split. A save that asks
       between them is granted first and the command reads again. The active
       copy ends with the save's taps, DC offset and status and the
       command's O in either order. The save is not delayed.
   * - Echo offset command (4) and a restore of the same link
     - A restore that asks between the command's read and write is granted
       first and the command reads again. A restore granted before the
       command's write replays the old O and saves the new one. A restore
       granted after it replays and saves the new O.
   * - Echo offset command (4) for the loaded link during a burst
     - The burst replays at the O it was restored with. Its save writes the
       command's O, whether the command's write is granted before or after
       the save.
   * - Write word (2) to the loaded link's active copy while its save is owed
     - The save overwrites the word when it is granted after the write. An
       echo offset change that must survive the save uses command 4.
   * - Host write to the last-good copy and a save of the same link
     - Grant order, word by word. When the save writes last-good, the copy
       can end with some words from each.
   * - Clear and saves or restores
     - Grant order. A link not yet cleared is restored as it was, and a save
       to it is overwritten when the clear gets there. The host runs the
       clear between bursts.
   * - Command written while busy, clear included
     - Dropped, STATUS[3] set. The running command goes on.
   * - Write of SNAP_SELECT or SNAP_DATA while busy
     - Taken, but the running command keeps the values it started with. A
       read command's result replaces SNAP_DATA when it lands.
   * - A read command's result and a host write of SNAP_DATA_LO or
       SNAP_DATA_HI in the same clk_qtr cycle
     - The result is written and the host write is lost.
   * - Host write of 1 to a sticky bit and a hardware set in the same clk_qtr
       cycle
     - The set wins and the bit stays 1.
   * - Host read and a hardware update of STATUS or LAST_SAVE
     - The read returns the register wholly before or wholly after the
       update. The order is free.
   * - Host write of CONTROL, SLICER or QUALITY during a burst
     - Takes effect from a word that the host can't choose, so the order is
       free. QUALITY is read at the save grant. Each LMS update uses the
       adapt_en, step and step_fine of one write, and the fine step still
       counts the training updates made before adapt_en was set.
   * - Read of STATUS while the overrun bit is set or cleared
     - Bit 2 is as it was when the read was taken.
   * - Request after a nack
     - Nacked until a request of kind 6 or 7 arrives with nothing
       outstanding.
   * - ``burst_load`` while ``burst_rx`` is high
     - Ignored, STATUS[0] set. A later burst that has no other
       ``burst_load`` of its own is late.
   * - Receive burst without a ``burst_load`` of its own since the burst before
       ended
     - Late, STATUS[1] set. It decides with the taps in place, and neither
       adapts, tracks DC, updates err_mean nor saves.
   * - Second ``burst_load`` before the restore is granted
     - The later link replaces the earlier one, and the lead counts from the
       later ``burst_load``. A load counts as before the grant when burst
       control registers it (at the first clk_qtr edge after its port
       register) at an earlier edge than the grant. One registered at the
       grant edge or later starts a second restore.
   * - ``burst_load`` after the grant of an earlier one
     - A second restore follows the first.
   * - ``burst_load`` sooner after the fall of ``burst_train`` than the
       least spacing of the specification (early)
     - The restore waits for the save's grant and then runs. The burst is on
       time when ``burst_rx`` rises no sooner after the fall than the
       specification, section "Burst contract", gives for this case, and
       late before that.
   * - ``burst_rx`` rising before the lead has passed (late), or within the
       spacing
     - STATUS[1] is set if, when the first word reaches S1, the restore's
       taps are not yet in place, the previous save is still owed, or no
       restore has reached the tap copies since the burst before ended,
       other than one that the burst before spent. A late burst neither
       adapts, tracks DC, updates err_mean nor saves. Its restore completes
       during the burst or after it, so its decisions are not predicted. The
       burst spends every restore pending at its rise, even one that lands
       after the burst has ended. Two are pending when a second
       ``burst_load`` followed the grant of the first. The next burst needs a
       ``burst_load`` given after the late burst.
   * - Lane reset during a burst
     - The burst is lost and not saved. The macros keep their contents.
   * - Lane reset between ``burst_load`` and the rise of ``burst_rx``
     - The restore is dropped or, if its taps were in place, forgotten. The
       burst is late unless a new ``burst_load`` comes after the reset.
   * - Lane reset during a snapshot command
     - The command stops and busy reads 0. An access already granted
       completes, and no other is made. A clear leaves the links that it had
       not reached as they were, and an echo offset command whose write was
       not granted leaves O as it was. The host runs the command again.
   * - Lane reset with ring requests outstanding
     - Each gets its response or a nack, in arrival order, as in `Resets at
       the ports`_. New requests are nacked until the node takes requests
       again, and the node is then in the nack state.
   * - Ring reset that meets a lane reset, or follows one before the node
       takes a request
     - The node ends in the nack state, which lasts until the host's resend
       is taken. A request still outstanding when the ring reset comes gets
       no response, and one taken later gets its response or a nack, as in
       `Resets at the ports`_.
   * - Ring reset with requests outstanding
     - No response, and each of them (up to four) may still take effect on
       the lane side, as in `Resets at the ports`_.
