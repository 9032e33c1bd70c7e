Ullswater-PAE interface
=======================

This is what the engine shows at its ports, and it is the reference that the
testbench and the reference model are written from. A core cycle is one period
of ``clk_core`` (12.0 ns). Cycle numbers below count rising edges of
``clk_core``. A beat is *accepted* in the cycle in which ``desc_valid`` and
``desc_ready`` are both 1 at the rising edge that ends it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 83.3 MHz. Also the test clock in scan shift.
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Resets the whole core domain and both halves
       of every lane's elastic buffer.
   * - ``desc_valid``
     - in
     - clk_core
     - A beat is on ``desc_data``.
   * - ``desc_data[63:0]``
     - in
     - clk_core
     - Descriptor stream beat (formats below).
   * - ``desc_ready``
     - out
     - clk_core
     - The engine takes a beat at the end of this cycle if ``desc_valid``
       is 1. Driven straight from a register.
   * - ``cpl_credit[3:0]``
     - out
     - clk_core
     - One-cycle pulse on bit N for each lane N descriptor that completes,
       in the cycle before that descriptor's last vector is at the vector
       port.
   * - ``cpl_fail[3:0]``
     - out
     - clk_core
     - Pulses with ``cpl_credit[N]`` when that descriptor failed.
   * - ``vec_valid``
     - out
     - clk_core
     - 1 in every cycle in which ``vec_state`` and ``vec_tset`` carry a
       vector word: 0 while ``rst_core_n`` is low, and 1 from the fifth rising
       edge of ``clk_core`` after ``rst_core_n`` rises.
   * - ``vec_state[127:0]``
     - out
     - clk_core
     - Two state bits for each of the 64 pins. Pin j of lane N is
       ``vec_state[32*N+2*j+1 : 32*N+2*j]``.
   * - ``vec_tset[7:0]``
     - out
     - clk_core
     - Index of the timing set whose placements produced this word.
   * - ``rclk0`` to ``rclk3``
     - in
     -
     - Recovered capture clock of lane N, from the pin electronics.
   * - ``rst_cap0_n`` to ``rst_cap3_n``
     - in
     - async
     - Capture reset of lane N, active low.
   * - ``cap0_data[15:0]`` to ``cap3_data[15:0]``
     - in
     - rclkN
     - Sampled levels of lane N's 16 pins (bit j is pin j).
   * - ``test_mode``
     - in
     - static
     - 1 in scan test. Changes only while every reset is asserted.
   * - ``scan_en``
     - in
     - clk_core
     - Scan shift enable.
   * - ``scan_in[7:0]``
     - in
     - clk_core
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - clk_core
     - Scan chain outputs.

In functional mode ``test_mode`` and ``scan_en`` are 0.

Descriptor stream
-----------------

Each beat is 64 bits. The top two bits give its type.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - ``desc_data[63:62]``
     - Beat
   * - ``00``
     - Lane beat: one 32-bit descriptor for one lane's queue.
   * - ``01``
     - Reserved. Accepted and ignored.
   * - ``10``
     - Timing-set write: one 32-bit half of a table entry.
   * - ``11``
     - Global control: timing-set select or ordering rules.

Bits that a format does not name are ignored.

Lane beat
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 61:60
     - ``lane``, the lane N whose queue takes the descriptor
   * - 59
     - ``dep_valid``, the descriptor depends on another one
   * - 57:56
     - ``dep_lane``
   * - 55:44
     - ``dep_seq``, sequence number of the descriptor it waits for, modulo 4096
   * - 31:0
     - the descriptor word (below)

Sequence numbers are implicit. Each lane numbers the lane beats it accepts
from 0 after reset, modulo 4096, and the sender keeps the same count. A
dependency ``(dep_lane, dep_seq)`` is classified against that lane's counts
in the cycle after its acceptance (later by the cycles that it waits in the
ingress). A target whose ``cpl_credit`` pulse comes by the second cycle after
the acceptance counts as completed.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``dep_seq`` is
     - Outcome
   * - already completed
     - No wait is recorded. The descriptor runs as if ``dep_valid`` were 0.
   * - accepted and not yet completed
     - A scoreboard entry is made. The descriptor does not start its first
       vector until the cycle after the target's last vector (or single
       vector) has left the vector port.
   * - not yet accepted (forward), including the descriptor itself
     - Stream error. The descriptor is replaced by a void descriptor, which
       keeps its sequence number, runs in its lane's order for one cycle of
       idle vectors, and completes with ``cpl_fail``.

With ``A`` the lane's accepted count and ``C`` its completed count, a value
``s`` is forward when ``(s - A) mod 4096 < 2048``, outstanding when
``(s - C) mod 4096 < (A - C) mod 4096``, and completed otherwise. A sender
names only descriptors among the last 2048 of a lane, so this is exact.
A dependency may name the descriptor's own lane. It makes an entry like any
other, so a descriptor that depends on the one right before it in its lane
starts up to 4 cycles after that one's last vector instead of right behind
it, or 5 if that one completes while the descriptor itself waits in the
ingress for a free scoreboard entry. A descriptor with any other dependency
starts up to 5 cycles after its target's last vector, unless its lane holds
it longer.

Descriptor word
~~~~~~~~~~~~~~~

The word is what the lane queue stores. Its kind is in bits 31:30. Bit 29 is
the ``waits`` flag that the ingress sets when it has made a scoreboard entry;
the sender's value of bit 29 is ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Kind
     - Bits
     - Fields
   * - ``00`` SHIFT
     - 28
     - ``end``: closes the frame after the last bus cycle (SPI chip select
       rises; JTAG drives TMS 1 in the last bus cycle)
   * -
     - 27:24
     - ``count``: the descriptor runs ``count + 1`` bus cycles (1 to 16)
   * -
     - 15:0
     - ``data``. Serial protocols send bit ``count - i`` in bus cycle ``i``
       (most significant first). PARALLEL applies the whole 16-bit pattern in
       every bus cycle.
   * - ``01`` WAIT
     - 28:27
     - ``kind``: ``00`` ready level, ``01`` clock stretch, ``10`` returned
       clock, ``11`` ready level
   * -
     - 26
     - ``level``: the ready level for kinds ``00`` and ``11``
   * -
     - 25:22
     - ``pin``: the lane pin that carries ready or the returned clock
   * - ``10`` CONFIG
     - 28:27
     - ``protocol``: ``00`` PARALLEL, ``01`` SPI, ``10`` I2C, ``11`` JTAG
   * -
     - 26:20
     - ``ratio``: core cycles per bus cycle, 2 to 80 (below 2 is taken as 2,
       above 80 as 80)
   * -
     - 19:4
     - ``wait_limit``: core cycles that a WAIT may last (0 means 65,536,
       and 1 is taken as 2)
   * - ``11`` HOLD
     - 28
     - 0: HOLD, idle vectors for ``length + 1`` core cycles. 1: VOID, one
       cycle of idle vectors, completing with ``cpl_fail``.
   * -
     - 15:0
     - ``length``

Every lane beat takes one credit and gives it back on ``cpl_credit[N]`` when
its descriptor completes. The sender starts with 512 credits per lane after
every assertion of ``rst_core_n``, and sends a lane beat only against a
credit. A lane's completions come in its acceptance order, so the k-th pulse
of ``cpl_credit[N]`` after reset completes lane N's descriptor k. The
engine's behaviour for a sender that overdraws a lane's credits is not
defined for that lane, and the stream can stall with ``desc_ready`` 0 until
that lane's queue has room, so the other lanes can run dry meanwhile.

Timing-set write
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 61
     - ``half``: 0 writes entry bits 31:0 (lanes 0 and 1), 1 writes bits
       63:32 (lanes 2 and 3)
   * - 39:32
     - ``index``, 0 to 255
   * - 31:0
     - the half entry

A full entry takes two beats, in either order. A write changes only the
table. The set in force is a copy taken by a select, so writing the index in
force changes nothing until that index is selected again.

Global control
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 61:60
     - ``op``: ``00`` timing-set select, ``01`` ordering rules, ``1x``
       reserved (accepted and ignored)
   * - 7:0
     - select: the index that comes into force
   * - 15:0
     - ordering rules: bit ``4*N + M`` set means that every later lane N
       descriptor also waits for lane M's last accepted descriptor (bits with
       ``N = M`` are ignored)

Drain
~~~~~

A timing-set write, a select and an ordering-rule change each wait in the
ingress, with ``desc_ready`` low from the cycle after it is accepted, until
every lane has drained: every lane beat accepted before it has completed. It
then takes effect, and no beat after it is accepted before it has.
``desc_ready`` is 1 again in the cycle after the last of those completions'
``cpl_credit`` pulses, or in the second cycle after the acceptance if that is
later. A select reads the entry from the table. Its index shows in
``vec_tset``, and its placements apply, from the word at the port six cycles
after ``desc_ready`` is 1 again. Because of the drain, a descriptor never runs
under a set other than the one in force when it was accepted.

A select also waits for every capture restart flush (see Capture restart)
that is in progress, or that has its first vector at the port up to 6 cycles
after the cycle in which ``desc_ready`` would otherwise be 1 again.
``desc_ready`` is then 1 again in the cycle after the flush's last vector is
at the port, so every flush runs under one set. When a restart begins, a
select whose ``desc_ready`` would be 1 again in the fifth cycle after
``rst_capN_n`` falls or later also waits for the bus cycle that lane N
finishes. ``desc_ready`` is then 1 again in the cycle in which that bus
cycle's last vector is at the port or in the sixth cycle after the fall,
whichever is later.

Ordering rules
~~~~~~~~~~~~~~

With rule ``(N, M)`` set, a lane N beat accepted while lane M has an
outstanding descriptor gets a scoreboard entry for lane M's last accepted
descriptor, besides its own dependency. The ingress makes one entry per
cycle, and a beat's own dependency and a rule that name the same target make
two entries. The VOID that replaces a descriptor with a forward dependency
makes none, while a VOID that the sender writes waits like any descriptor. A beat that needs more entries than are free
waits in the ingress until all of them fit, and the beats behind it fill the
two-entry skid buffer, so ``desc_ready`` falls at most two beats later.
Entries are freed when their target completes.

Timing sets
-----------

A timing set is one 64-bit entry of a 256-entry table. Lane N's 16 bits are
entry bits ``16*N+15 : 16*N``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 6:0
     - ``rise``: phase at which the lane's clock pin rises
   * - 13:7
     - ``fall``: phase at which it falls
   * - 14
     - ``cpol``: inverts the clock pin
   * - 15
     - ``strobe_fall``: strobe at ``fall`` instead of ``rise``

A bus cycle of ratio R has phases 0 to R-1, one core cycle each. The clock's
logical level in phase p is 1 when ``rise <= p < fall``, else 0, and then
inverted if ``cpol`` is 1. The strobe phase is ``rise`` (or ``fall`` with
``strobe_fall``), taken as R-1 when it is R or more. After reset the set in
force is index 0 with all fields 0, whatever the table holds, and the table
itself is not cleared.

Vectors
-------

Each pin's two bits give its state in that core cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Meaning
   * - ``00``
     - drive low
   * - ``01``
     - drive high
   * - ``10``
     - off (high impedance)
   * - ``11``
     - off, and strobe: the pin electronics samples the lane in this cycle

Protocols map logical levels to states. A driven pin gives ``00`` for 0 and
``01`` for 1. An open-drain pin gives ``00`` for 0 and ``10`` for 1. An input
pin is ``10``. In the strobe phase of every bus cycle, every pin of the lane
in state ``10`` shows ``11`` instead. A bus cycle in which no pin is off has no
strobe.

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - Protocol
     - Pins
     - Bus cycle of a SHIFT
     - Idle
   * - PARALLEL
     - 0 to 15 open-drain
     - pin j is ``data[j]``
     - all off
   * - SPI
     - 0 SCLK, 1 MOSI, 3 CS_n driven; 2 (MISO) and 4 to 15 inputs
     - SCLK clock, MOSI data bit, CS_n 0
     - SCLK at ``cpol``, MOSI 0, CS_n 0 while a frame is open, else 1
   * - I2C
     - 0 SCL, 1 SDA open-drain; 2 to 15 inputs
     - SCL clock, SDA data bit
     - SCL 1, SDA 1 (both off)
   * - JTAG
     - 0 TCK, 1 TMS, 2 TDI driven; 3 (TDO), 4 (RTCK) and 5 to 15 inputs
     - TCK clock, TMS 1 only in the last bus cycle of an ``end`` SHIFT, TDI
       data bit
     - TCK at ``cpol``, TMS 0, TDI 0

An SPI frame opens with a SHIFT on an SPI lane and closes after a SHIFT with
``end`` set. From release 1.2 it also closes after a descriptor of the lane
that completes with ``cpl_fail`` (a WAIT ended by its limit, a VOID that the
sender writes, or the VOID that replaces a stream error or a descriptor with a
forward dependency). From the cycle after that descriptor's last vector, CS_n
shows 1 until the next SHIFT opens a frame, so a DUT that never became ready
does not take the next transfer as part of the failed one. In release 1.1 such a
descriptor left the frame open, and CS_n stayed 0 through the idle vectors
that followed and into the next SHIFT. A WAIT that ends ready leaves the
frame open, and PARALLEL, I2C and JTAG lanes are unchanged.

As after a SHIFT with ``end`` set, a SHIFT that starts in the very next cycle
shows CS_n 0 in its first bus cycle, so no cycle of CS_n high is seen. A test
program that needs CS_n high between the failed transfer and the next one puts
a HOLD between them. A CONFIG that changes a lane's protocol while its SPI
frame is open is not allowed.
After reset every lane is PARALLEL at ratio 2 with a wait limit of 65,536.

A CONFIG descriptor takes one core cycle, in which its lane shows idle
vectors of the configuration before it. A HOLD shows idle vectors for its length,
with no strobes. A lane with no descriptor shows idle vectors. Descriptors of
a lane follow each other with no gap: the first vector of the next one comes
in the cycle after the last vector of the one before, unless the next one
waits for a dependency, a drain or a capture restart. The lane queue reads at
most one descriptor a cycle and lets a waiting write go first, so behind short
descriptors it can fall behind. Take the run of descriptors of one or two
cycles that comes right before a descriptor, and count the one-cycle ones
among them (CONFIG, VOID, HOLD of length 0). If there are k of them, the
descriptor may start up to k - 1 cycles late. For example, behind two HOLDs of
length 0 it may start a cycle late, and behind CONFIG, a two-cycle WAIT and
CONFIG also a cycle late. The workload rule under Throughput keeps these runs
out of sustained traffic.

Handshake waits
~~~~~~~~~~~~~~~

A WAIT runs poll bus cycles at the lane's ratio until it is satisfied or its
limit ends it. A poll bus cycle shows the idle vectors with a strobe, except:

* clock stretch: the clock pin is off (``10``, ``11`` in the strobe phase);
* returned clock: the clock pin takes the level opposite to its idle level
  in the first poll, and alternates in each later one. It keeps its
  protocol's pin type, so on PARALLEL and I2C a level of 1 is off.

A poll's sample is ready when the sampled ``pin`` equals ``level`` (ready
level), when sampled pin 0 is 1 (clock stretch), or when the sampled ``pin``
equals the level that the poll drove on the clock pin (returned clock).

The *ready instant* of a poll is 14 cycles after its strobe cycle at the
vector port. When a poll's sample is ready, the WAIT ends: its last vector is
5 cycles after the ready instant, and the next descriptor's first vector, if
it is queued and free to start, is 6 cycles after it. The bus cycle in
progress is cut short, and a poll that a ready or the next descriptor ends
shows no strobe in its last cycle, so that strobes are always at least two
cycles apart. Polls launched after
the ready one are still sampled, and their samples are ignored.

A WAIT whose polls are not ready ends after exactly ``wait_limit`` core
cycles of its vectors, completing with ``cpl_fail``. Where a ready instant
falls in the last 6 cycles of the limit, either outcome is allowed. The WAIT
completes once and never runs past its limit.

From release 1.2 a WAIT that completes with ``cpl_fail`` closes an open SPI
frame (see Vectors). Where either outcome is allowed, the frame closes exactly
when the WAIT completes with ``cpl_fail``, and stays open when it ends ready.
A WAIT whose limit runs out during a capture restart completes with
``cpl_fail`` and closes the frame too.

Capture interface
-----------------

For every strobe cycle of lane N, the pin electronics gives one rising edge of
``rclkN``, between 1 and 9 core cycles (12 to 108 ns) after that cycle began
at the vector port, with ``capN_data`` holding the lane's pin levels sampled
in that cycle. ``capN_data`` may change only between 1.0 and 9.0 ns after a
rising edge of ``rclkN``. Edges come in strobe order and at least 20 ns apart,
and ``rclkN`` stays high and low for at least 10 ns. Between strobes the
clock may stop. The offset of each lane's edges is its own, so lanes may be up
to 8 cycles apart.

The engine pairs the k-th captured sample of a lane with its k-th recorded
strobe, and releases it at the strobe's ready instant whatever the lane's
offset and clock phase. A sample that comes later than the contract allows is
used when it comes. Each lane keeps at most 16 samples and 16 strobe records;
beyond that, pairing is lost until that lane's next capture restart. A lane
whose pin electronics gives no edges runs normally, and its WAITs end by the
limit.

Capture restart
~~~~~~~~~~~~~~~

After any reset of lane N's capture path (``rst_core_n``, or
``rst_capN_n`` alone), the lane restarts capture before it records strobes
again:

1. A bus cycle that starts at the vector port up to 6 cycles after the cycle
   in which ``rst_capN_n`` falls is finished, and none starts later. The lane
   then shows idle vectors. A ready instant up to 2 cycles after that cycle
   still ends its WAIT, and a later one is dropped. No other descriptor starts
   until the restart ends, so the lane's queued descriptors wait in the
   queue. A descriptor whose first vector is at the port within those 6
   cycles runs its first bus cycle, and then pauses like one in progress if
   it has more. A one-cycle descriptor (CONFIG, VOID, HOLD of length 0) runs
   entirely, and a longer HOLD shows its idle vectors up to the sixth cycle
   and then pauses, unless its last cycle is the seventh, in which it
   completes. A WAIT in progress, including one that started in those
   6 cycles, keeps counting its limit and may end by it during the restart,
   completing with ``cpl_fail``. A WAIT that is still queued does not count.
2. 16 cycles after the lane's core half is out of reset, the engine releases
   the capture half's reset.
3. The lane runs two flush bus cycles (idle vectors with a strobe, at its
   ratio), whose ``rclkN`` edges carry no data and release the capture half.
   The first flush vector is at the vector port 22 cycles after
   ``rst_capN_n`` rises, or 18 cycles after the last vector of the bus cycle
   that the lane finished, whichever is later.
4. From the next bus cycle on, strobes are recorded and samples paired again.
   A descriptor paused in progress goes on in the cycle after the last flush
   vector, and the descriptors queued behind it follow with no gap, unless it
   ends in the last flush cycle or the one after, when the next one's first
   vector is 3 cycles after its last vector. If none
   was in progress, the first queued descriptor's first vector is at the port
   3 cycles after the last flush vector, unless its head-to-vector latency
   (see Fixed latencies) puts it later.

The pin electronics must give the flush cycles' edges like any other. After
``rst_core_n`` every lane runs this restart at once, with its first flush
vector at the port 24 cycles after ``rst_core_n`` rises. The first descriptor
after a core reset is at the port 30 cycles after ``rst_core_n`` rises, or 8
cycles after its acceptance if that is later.

Fixed latencies
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Figure
     - From, to
     - Limit
   * - head to vector
     - head instant (acceptance cycle + 3, and one cycle later for each
       cycle in which ``desc_ready`` is 0 right after the acceptance, an
       earlier beat waits for free scoreboard entries, or an earlier beat
       has more than one entry left to make while this beat has
       ``dep_valid`` set or is under an ordering rule that names a lane with
       a descriptor whose ``cpl_credit`` pulse has not come by that cycle)
       of a descriptor that arrives at an idle, running, unblocked lane with
       an empty queue, to its first vector at the port
     - at most 9 cycles
   * - ready to resume
     - a ready instant, to the next descriptor's first vector at the port,
       unless a capture restart holds that descriptor
     - at most 7 cycles
   * - issue decision
     - inside the engine
     - one cycle

The lane is idle when it shows idle vectors with no descriptor in progress,
and running when no capture restart is under way. A descriptor that finds
its lane idle and running, with nothing queued ahead of it, goes straight
into the lane's head buffer and is at the port exactly 5 cycles after its
head instant. A beat with ``dep_valid`` set, or under an ordering rule that
names a lane with a descriptor whose ``cpl_credit`` pulse has not come by
the second cycle before its head instant, waits one cycle for each of its
scoreboard entries and takes 6 with one entry and a cycle more for each
further one, even when no entry is made, unless it waits for free scoreboard
entries itself. A further entry whose target's ``cpl_credit`` pulse comes
before the entry is made, for the second entry in the head instant, is
dropped and adds no cycle. Through the SRAM behind other descriptors, the
limit of 9 applies.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Asserted asynchronously everywhere, released on ``clk_core`` (capture
       halves on their own clocks, through the restart above). While it is
       asserted and for two cycles after, ``desc_ready``, ``cpl_credit``,
       ``cpl_fail`` and ``vec_valid`` are 0. Queues, counts, scoreboard,
       configuration, ordering rules and the set in force return to their
       reset values. The timing-set table keeps its contents, and a select
       after the reset reads the entry as last written. The queue memories
       keep theirs, and are never read before they are written again. A
       timing-set write reaches the table at the end of the cycle in which
       ``desc_ready`` is 1 again after it. A write cut off by ``rst_core_n``
       before then is lost, and the sender writes it again. The
       sender restores 512 credits per lane and restarts its sequence
       numbers at 0 before it sends again.
   * - ``rst_capN_n``
     - Held low for at least two core cycles. Lane N's core half is reset
       within three cycles, in step with
       ``clk_core``, and its capture half right after, so that the core half
       never reads a pointer that a reset has moved. Its samples and strobe records are
       dropped, apart from a ready instant up to 2 cycles after the fall (see
       Capture restart), and it runs the capture restart. The core domain, the stream and the other
       lanes go on.

In test mode every reset synchronizer and derived reset passes its port
reset straight through, so that no scan flop resets another during shift.

Throughput
----------

The stream takes one beat per cycle while ``desc_ready`` is 1. Each lane
prefetches its next descriptors, so back-to-back descriptors of a lane
expand with no bubble and all four lanes can drive vectors in every cycle,
provided that each lane's descriptors average four core cycles or more (one
port feeds all four lanes).
