Derrick-MHX specification
=========================

Derrick-MHX is the multi-host exerciser and checker of a CXL memory-pool validation device. It emulates eight
hosts that drive the pooled memory device under test through the device's two-port CXL controller, and it checks
every line that comes back against a golden image of the writes it has issued. The block abuts the controller along
its south edge. It is one flat ASAP7 block at 1.125 GHz (888.9 ps) with 20 SRAM macros of 128 words by 64 bits
(``fakeregfile_128x64``, one read port, one write port, bit write mask).

Hosts 0 to 3 issue on port 0 and hosts 4 to 7 on port 1. Each port drives an M2S channel (96-bit header, 256-bit
data beat) and receives an S2M channel (64-bit header, 256-bit beat). Every channel has separate header and data
lanes, each with its own valid and credit return, so that a read request header can travel beside the second beat
of a write. A 64-byte line is two beats. Ports, formats and registers are given in the interface document.


Function
--------

Each host generator runs an address stream over its own private window and over one shared window, sequential,
strided or pseudo-random, with a programmable mix of reads and writes and programmable request fields per region.
Every write carries its writer, its line address and a version number in the first 64-bit word of the line, and a
keyed mix of that word in the other seven words. The golden image holds, for each of 4,096 lines, the writer and
version of the latest write issued and how far the device may lag behind it. A read passes when the version that
comes back lies between the oldest version the device may still hold when the read was issued and the latest
version issued when the response arrives, and when the rest of the line matches the pattern of that version.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 34 8 38

   * - Unit
     - Module and instance
     - Count
     - Function
   * - host generator
     - ``mhx_host_gen``, ``g_host[h].u_host``
     - 8
     - address stream, read and write mix, request fields, at most one request per cycle
   * - issue arbiter
     - ``mhx_issue_arb``, ``g_port[p].u_arb``
     - 2
     - pick of one request per cycle from the port's four hosts, issue-side golden lookups, lane buffers
   * - conflict table
     - ``mhx_conflict_table``, ``u_conflict``
     - 1
     - ``CONFLICT_DEPTH`` entries of shared-line writes in flight, two 40-bit lookups per cycle
   * - golden image
     - ``mhx_golden``, ``u_golden`` with ``g_bank[b].u_bank`` and ``u_xbar``
     - 1, 16, 1
     - version state of 4,096 lines, eight lookup lanes
   * - tag tracker
     - ``mhx_tag_tracker``, ``g_port[p].u_tracker``
     - 2
     - 128 records of 92 bits in two macros, free-tag list, response screen state, tag ages
   * - pattern expander
     - ``mhx_expander``, ``g_port[p].u_expander``
     - 2
     - write beats from the first word and the key
   * - checker
     - ``mhx_checker``, ``g_port[p].u_checker``
     - 2
     - beat compare on arrival, response screen, completion lookups, verdict
   * - link port
     - ``mhx_link_port``, ``g_port[p].u_link``
     - 2
     - port registers, credit counters, tag allocation, S2M header FIFO
   * - register block
     - ``mhx_axil_slave`` and ``mhx_regs``, ``u_axil`` and ``u_regs``
     - 1
     - AXI4-Lite slave, configuration, counters, first-failure log, initialization and drain control
   * - wrappers
     - ``mhx_sram_128x64``, ``mhx_clock_gate``, ``mhx_reset_sync``
     - 20, 1, 2
     - the only modules that name kit cells or macros

A request moves through the block as follows. A host presents it to its port's arbiter, which picks one request
per cycle. A write to the shared window is checked against the conflict table in the next cycle and is accepted,
returned to the host for a retry, or skipped. The arbiter then sends a lookup to the golden image, which assigns a
write its version and gives a read its snapshot. When the lookup returns, the link port allocates a tag, writes the
tag's record into the tracker, and sends the header. For a write, the expander turns the first word into the two
beats, which leave with and after the header. On the way back the link port registers the S2M lanes and queues the
headers. The checker compares each beat with the pattern rebuilt from its line's first word as the beat arrives. It
screens each response against the tags it expects, reads the tag's record, looks up the golden entry once more and
gives the verdict. Counters and the first failure go to the register block.


Clocking
--------

``clk`` is the only clock input. The AXI clock ``aclk`` is ``clk`` passed through one clock gate
(``u_aclk_gate``, wrapper ``mhx_clock_gate`` around an ASAP7 ICG) whose enable is the input ``aclk_en``. The
device's clock controller drives ``aclk_en`` high in every core cycle that ends on a rising edge of the management
processor's 562.5 MHz clock, which is every second core cycle. The gate passes the ``clk`` pulse that ends such a
cycle, so ``aclk`` is a generated clock with edges 1, 2 and 5 of ``clk`` (period 1,777.8 ps, high for 444.4 ps).
The phase of ``aclk`` is given at the boundary and the block needs one clock tree.

Every path between ``clk`` and ``aclk`` is a one-core-cycle path, so no multicycle exception is needed. A level
launched on ``aclk`` is seen by ``clk`` for two core cycles, and a one-cycle pulse on ``clk`` can be missed by
``aclk``. Commands from the register block to the core are therefore toggles, which the core acts on once, and
events from the core to the register block are counts or flags held until read or cleared.

The block has two modes. In ``func`` ``scan_en`` is held low. In ``shift`` the tester clock runs at 100 MHz and
``scan_en`` switches between shift and capture within its 5 ns budget, so it is timed to every SE pin and clock gate
like ``scan_in``. While it is high every clock gate is open, ``aclk`` equals ``clk``, and 32 scan chains shift. The chains are stitched by location after
global placement. Registers on ``clk`` and on ``aclk`` go on chains of their own, in proportion to their numbers,
so no chain changes clock branch at the root and none needs a lockup latch there. The chains of one branch must lie
within 2% of their mean length. The stitch gives them lengths that differ by at most one register, about 790 at the
frozen RTL, so one load takes about 7.9 µs at 100 MHz. No chain ends on a synchronizer's first stage.


Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the AXI domain. Both are active low. Each enters a two-stage
synchronizer in its own domain (``u_core_reset_sync`` on ``clk``, ``u_axi_reset_sync`` on ``aclk``), and the core
reset then fans out through one register per floorplan region. Every flop has a synchronous reset or none, because
the ASAP7 scan flops have no asynchronous one, so ``clk`` must run while ``rst_n`` is low and ``aclk_en`` must keep
toggling while ``axi_aresetn`` is low.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset (``rst_n``)
     - AXI reset (``axi_aresetn``)
   * - cleared
     - hosts, arbiters, conflict table, golden image, trackers, quarantine, expanders, checkers, link ports,
       counters, ``CYCLES``, first-failure log, key-written flag
     - AXI slave and every configuration register (``CONTROL.run`` clears, so the hosts stop issuing), command
       toggles, key-written flag
   * - kept
     - configuration registers, and the in-use copies of key and windows are taken again from them
     - golden image, in-use copies, counters, first-failure log, traffic in flight
   * - link ports
     - all valid and credit outputs low from the fourth rising edge of ``clk`` after ``rst_n`` falls at the pin
       (the fifth if the first synchronizer stage misses the fall) until the initialization ends
     - stay open, responses in flight are checked and counted
   * - AXI port
     - accepts transfers, a ``COMMAND`` write is ignored, core registers read their reset values
     - ``awready``, ``wready`` and ``arready`` low, ``bvalid`` and ``rvalid`` low
   * - afterwards
     - golden initialization (128 cycles), then drain (``DRAIN`` cycles), then the hosts wait for a key write and
       ``COMMAND.init``
     - software sets the configuration again, the in-use copies still apply

No port accepts a transfer while the logic behind it is in reset. During a core reset the link valid and credit
outputs are low, and the controller, whose transaction layer is reset by the same ``rst_n``, holds no S2M credit,
so nothing can be sent to the block. The M2S credit counters of both link ports are reset by the synchronizer's
output directly and leave reset one cycle ahead of the rest of the core, so that a credit that the controller
returns after its own reset is never lost. The controller must wait at least 16 core cycles after its reset ends
before it returns the first credit (see the integration notes). During an AXI reset the AXI slave holds every ready
and valid output low.

A core reset in mid-traffic abandons every request in flight. The device may still return responses to them
after the reset, carrying tags that the new run will reuse. The block therefore follows every initialization with a
drain. The sequence after ``rst_n`` rises is as follows.

.. list-table:: Core reset sequence
   :header-rows: 1
   :widths: 28 72

   * - Cycle (after ``rst_n`` rises at the pin)
     - Event
   * - 2 to 3
     - synchronizer output falls, M2S credit counters count from here
   * - 3 to 4
     - region resets fall, the register block issues ``init_start`` in its first cycle out of reset
   * - next 128 cycles
     - golden initialization (``STATUS.init_busy``), which sets every entry to writer 0, distance 0 and version 0
       in all 16 banks in parallel
   * - next ``DRAIN`` cycles
     - drain (``STATUS.drain_busy``), in which the initial S2M credits (8 header, 8 beat) are returned one pulse
       per cycle and every response is consumed, counted in ``DROPPED`` and discarded without a check or a log
       entry
   * - afterwards
     - the hosts stay stopped with ``STATUS.key_stale`` set until software writes the key and issues
       ``COMMAND.init``

``DRAIN`` must exceed the device's longest round trip. Each tag also carries a two-bit epoch in the header, which
advances whenever the tag is released, so that a late response that arrives after the drain is caught as an
unknown tag rather than matched to a new request. With the default ``DRAIN`` of 1,024 the block is idle about
1,160 cycles (1.03 µs) after ``rst_n`` rises. A ``COMMAND.init`` written during the drain is held pending until
then, and its own initialization and drain take another 1,152 cycles before the first request can be picked.

A software initialization (``COMMAND.init``) runs the same 128 cycles and drain without a reset. It starts only
when ``CONTROL.run`` is clear, the issue and completion pipelines are empty and no tag is outstanding
(quarantined tags excepted). Until then it is held pending (``STATUS.init_pending``) and the hosts stay stopped.
Requests that wait in a port's lane buffers for a tag when every tag of the port is quarantined would wait until a
core reset, so they count as empty once their golden lookups have returned. The initialization drops them and frees
the live conflict entries that the port's hosts own, which then belong to the dropped shared writes alone.

A command that the register block holds as a toggle is acted on by the core only when the core's copy of the toggle
differs from it. While either reset or the initialization is in progress the core's copy follows the toggle without
acting, so that no reset can fire a command.


Golden image and the read check
-------------------------------

A line's golden entry is 32 bits.

.. list-table:: Golden entry
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - writer
     - host of the latest write issued
   * - 28:21
     - distance ``d``
     - latest version issued minus the latest version known to be applied, saturating at 255
   * - 20:0
     - version
     - latest version issued, counted modulo 2\ :sup:`21`

The 12-bit golden index of a request is the window's index base plus the request's offset, modulo 4,096. The bank
is ``idx[3:0] ^ idx[7:4] ^ idx[11:8]``, the SRAM word is ``idx[11:5]`` and ``idx[4]`` selects the half (0 for bits
31:0, 1 for bits 63:32). The mapping is one-to-one, since the bank, word and half give back every index bit.

Each bank does its read-modify-write in its own pipeline. It registers the lookup, reads the SRAM, registers the
SRAM output, modifies the entry and writes it from its output register, three cycles after the read. Only write
lookups write the SRAM, each under the mask of its half. The three lookups ahead of a read are still to be written
or being written, so the bank forwards each half-word from them, the nearest first. A read of the word written on
the same edge returns the old contents.

.. list-table:: Golden operations
   :header-rows: 1
   :widths: 20 42 38

   * - Operation
     - Entry update
     - Returned to the requester
   * - issue write
     - version + 1, ``d`` = min(``d`` + 1, 255), writer = host
     - the new entry, whose version the write carries
   * - issue read
     - none
     - the entry, from which ``lo`` = version - ``d`` (mod 2\ :sup:`21`)
   * - write completion of version ``w``
     - ``d`` = min(``d``, (version - ``w``) mod 2\ :sup:`21`)
     - the updated entry
   * - read completion
     - none
     - the entry, whose version is ``hi`` and writer ``gw``

A write completion may lower ``d`` because the device applies one port's writes to one line in arrival order, so
the completion of ``w`` shows that every earlier version is applied too. Completions that return out of order are
harmless, since ``d`` only takes the lesser value. ``lo`` is the oldest version that the device may still hold when
the read is issued.

The returned first word gives the version ``v``, the writer and the line. A read passes when all of these hold:

* ``(v - lo) mod 2^21 <= (hi - lo) mod 2^21``
* ``v != hi`` or the writer equals ``gw``
* the line equals the line in the tag's record
* every mix word of both beats equals the one rebuilt from the returned first word and the key in use
* the poison bit of the response is 0

When several checks fail, the lowest failure code is logged (the codes are listed in the interface document). The
writer is compared only for ``v = hi``, because the golden image keeps only the latest writer. The mix words carry
the writer of every version.

Version 0 means that no write to the line has completed since the initialization. A read whose ``lo`` is 0 is
counted as unchecked, not passed, because the device may still hold data from before the initialization. Only the
protocol checks (failure codes 6 to 8) apply to it.

All version arithmetic is serial arithmetic modulo 2\ :sup:`21`. The check stays exact across the wrap from
2,097,151 to 0 only while no tag lives across 2\ :sup:`21` - 256 writes to its line. A write completion that is
held back longer finds its version come round again, sets ``d`` to 0, and a correct read of older data fails as
stale. The time-out bounds the life of a tag (see Time-out). After a wrap the version passes through 0 again, and a
read whose ``lo`` happens to be 0 at that moment is counted as unchecked.

``d`` saturates at 255 as a guard only. Every write to a line whose completion has not returned is either between
its golden lookup and its tag allocation (a few requests) or holds one of the 128 tags of the one port that writes
the line, outstanding or quarantined, so ``d`` stays well below 255 while index ranges are kept apart. A saturated
``d`` would make ``lo`` newer than the oldest version that the device may hold.


Pattern key and configuration in use
------------------------------------

The 64-bit pattern key, the window bases, sizes and golden index bases are copied into use at the start of every
initialization and do not change until the next one. Each expander and checker holds its own copy of the in-use key,
loaded every cycle and so one cycle behind it. An initialization starts only with every pipeline idle, so no beat is
expanded or compared while a copy differs from the key. Completions read only these in-use copies and the tracker
record, never live configuration, so moving a window or changing the key under traffic cannot fail a good device.
Writes to those registers take effect at the next initialization.

A core reset sets every version back to 0. Data left in the device by the previous run carries versions that the
new run will issue again, so without a new key an old line can pass as a new one. The hosts therefore run only with
a fresh key. Any write to ``KEY_LO`` or ``KEY_HI`` sets a key-written flag, and each initialization consumes the
flag at its start. The hosts run only if the initialization in use consumed a set flag, and ``STATUS.key_stale``
shows that they may not. A write during an initialization sets the flag for the next one.

A key write is an event, and like a command no reset may create or keep one. The flag is therefore cleared by a
core reset and by an AXI reset. The initialization at the end of a core reset always finds the key stale, so after
every core reset software must write the key and issue ``COMMAND.init`` before the run starts. Software must write
a key that differs from every key used since the device's memory was last overwritten.


Ordering the device must keep
-----------------------------

The read check assumes that the device keeps these rules, so that every failure it reports is a fault of the
device.

* Writes to one line that arrive on one port are applied in arrival order.
* A write completion is sent only after its write is applied.
* A read returns the line as applied when the read is served. A read that arrives after a write's completion has
  been sent therefore returns that write's data or later data, on either port.
* Every request gets exactly one response, on the port that carried it, with the tag, line and request fields of
  the request echoed as the interface document lists.

Nothing else is ordered. Responses may return in any order, and reads may pass writes. The block keeps the rest
itself. A port sends its writes in pick order, so writes to one line leave in the order of their versions. A shared
line never has two writes in flight, because of the conflict table, and a private window belongs to one host on one
port.


Issue pipeline
--------------

.. list-table:: Issue pipeline, per port
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Cycles
     - Work
   * - P0 pick
     - 1
     - one request from the port's four hosts, of the kind (write or read) that has fewer entries in the lane
       buffers, or of the other kind when no host offers it, round robin within each kind, masking hosts whose
       shared write is in P1 or P2 and kinds whose lane has no credit or no buffer room
   * - P1 conflict check
     - 1
     - a shared-window write is compared with every valid entry and with the other port's P1 shared write, decided
       and, if accepted, inserted, and the result is registered
   * - P2 result and lookup
     - 1
     - the result reaches the host, a retried or skipped write gives back its lane reservation, and every other
       request sends its golden lookup
   * - golden lookup
     - 6 or more
     - lane queue and bank arbitration, bank input register and SRAM read, SRAM output register, modify, bank
       output register, return register beside the requester, with more cycles for a lost bank arbitration
   * - lane buffer
     - until pick + 15
     - the request waits in its kind's 12-entry buffer and is offered to the link port 15 cycles after its pick
       (9 cycles of uncontended lookup and 6 for bank conflicts), or later when the port is busy
   * - send
     - 1
     - the link port takes a write or a read (alternating when both wait) when it holds a header credit, a free tag
       and, for a write, two beat credits, then allocates the tag, writes the tracker row and passes the first word
       to the expander
   * - M2S registers
     - 2
     - the header passes two registers while the expander registers the first word and makes beat 0
       (``MIX_LATENCY``), so header and beat 0 leave together, and beat 1 follows in the next data-lane transfer

A request is sent only after its golden lookup returns, because a write's data carries its version and a read's
snapshot must be taken before the device can see the read. Each requester (issue and completion of each port) has
two lanes into the golden image, one for writes and one for reads, each with a six-entry queue and six credits.
Lane 4 x port + 2 x completion + read carries one operation only, so the crossbar takes a lookup's operation from
its lane and queues only its slot, bank and operand, and of an issue write's operand (the writer) only the host
within the port, since the port is the lane's. The top level asserts that every requester keeps to this map, and no
queue register holds a constant, which synthesis would remove and the RTL comparison would then miss.
The crossbar gives each bank one lookup per cycle in round robin over the eight lanes, and a head that loses waits.
Lookups of one lane return in order, lookups of different lanes may return out of order, and the issue path after
P2 is elastic. A lookup returns the golden entry after its operation. Because every entry is offered at a fixed
delay after its pick, a lookup delayed by bank conflicts for up to six cycles leaves the offers in pick order and
timing.

The link port can send a header every cycle but a write only every second cycle, since each write takes the data
lane for two beats. The pick therefore keeps the two kinds level. On a tie it takes the kind not picked last.

The arbiter reserves room in its lane and a lane credit at the pick, so a golden return never finds the requester
full. The lane buffer's room comes back when the link port takes the request, or in P2 when the write is retried
or skipped.


Completion pipeline
-------------------

.. list-table:: Completion pipeline, per port
   :header-rows: 1
   :widths: 18 12 70

   * - Stage
     - Cycles
     - Work
   * - S2M registers
     - 1
     - headers and beats registered at the pins, each header into an 8-entry FIFO, or straight to the header stage
       when the FIFO is empty
   * - beat compare
     - 1
     - each beat, in the cycle after its input register, is compared with the mix words rebuilt from its line's
       first word and the key in use, and the checker keeps only word 0 and one match bit per line
   * - header stage
     - 1 or more
     - the screen checks the tag against the tracker's per-tag flops (outstanding, epoch, kind) and the opcode
       (0), a read response
       waits for its two beats, a read-lane credit and a context slot, and a write completion waits for a
       write-lane credit
   * - screen result
     - 1
     - an accepted response releases its tag (epoch + 1) and reads its tracker row, a screened-out one is carried
       on to be reported without a record
   * - record read
     - 2
     - the tracker macro and the flop beside it
   * - record check
     - 1
     - header fields, line and poison checked against the record, the completion lookup sent on lane 0 for a
       write (updates ``d``) or lane 1 for a read (reads ``hi`` and ``gw``), a shared write's conflict entry
       released in the next cycle
   * - golden return
     - 6 or more, reads only
     - a read waits in a 10-entry context FIFO, and the read lane's returns are written beside the contexts in
       lookup order
   * - verdict
     - 2
     - stale and writer checks, pass or failure, counters, failure report

A read response leaves the header stage only when its two beats are in, and it frees their two beat slots, one a
cycle, which returns one beat credit each. The four lines that the checker keeps cover the eight beat credits. A
screened-out read response takes its two beats in order and discards them.

Write completions do not wait for their golden return, since the return carries nothing they check. Only reads keep
a completion context. A write completion, a time-out or a screened-out response reaches the verdict in the cycle
after its record check, and the head of the read FIFO waits for that cycle.

The screen holds in flops which tags are outstanding, with their epoch and kind. A response whose tag is not
outstanding, carries the wrong epoch, is of the wrong kind or has a non-zero opcode, and a duplicate, is logged as a protocol failure and
dropped before it reaches the tracker record, the golden image, the conflict table or the free list. Its tag stays
as it was. Responses that pass the screen release their tag at the tracker read, since the pipeline carries what it
read. A response whose header fields differ from the record, and a poisoned write completion, are taken as the
tag's response and reported with code 8 unless a lower code applies. During the drain every header leaves the
header stage at once and is counted in ``DROPPED``, with no tracker or golden access.


Conflict table
--------------

The conflict table holds ``CONFLICT_DEPTH`` entries (default 16, legal 16 to 48) of shared-window writes in flight,
each with its 40-bit line address, a valid, a failed and a held bit, the host that owns the entry and the host that
claims it. In P1 a port's shared write compares its line with every valid entry and with the other port's P1 shared
write. The first case in the table that applies decides.

.. list-table:: Conflict decision in P1
   :header-rows: 1
   :widths: 52 16 32

   * - Case
     - Result
     - Counted
   * - line matches a failed entry, or every entry has failed
     - SKIP
     - ``SKIPS``
   * - line matches a held entry that the host claims
     - ACCEPT, into that entry
     - 
   * - line matches a live or held entry
     - RETRY
     - ``RETRIES``
   * - both ports on one line this cycle, the other port holds the tie
     - RETRY
     - ``RETRIES``
   * - no free entry, or one free entry that goes to the other port
     - RETRY
     - ``RETRIES`` and ``TABLE_FULL``
   * - otherwise
     - ACCEPT, inserted into a free entry in P1
     - 

Port 0 takes the lowest free entry and port 1 the highest. When both ports present a shared write to lines that no
entry holds and only one entry is free, it goes to the port that holds the tie. The tie starts with port 0 after a
core reset and passes to the other port after every cycle in which it decided which port took an entry, that is,
both ports presented such writes, their lines were equal or only one entry was free, and one was accepted.

A host whose write retries on a live entry claims the entry unless it owns it. Of several waiting hosts the claim
goes to the one that comes first after the owner in host order (0 to 7, then 0), and a host nearer the owner takes
the claim over. The claim is decided in the cycle after the retry, so a retry in the cycle of the release claims
nothing. When the write in flight completes, a claimed entry is not freed but held: it keeps its line, every
other write to the line retries, and the claimant's next write to the line is accepted into it and becomes its new
owner. A held entry is freed if the claimant's run condition falls. Each release thus hands the line on to a host
that comes before every other waiting host after the previous owner. After a write's first retry, at most seven
writes of other hosts to its line are accepted before it, and at most one when no third host writes the line. This
holds between hosts of either port, provided the waiting host keeps its run condition and retries while each of
those writes is in flight. An entry that was never claimed is freed at the
release, and the first lookup after it wins.

The result is registered and reaches the host in P2, two cycles after the pick. A RETRY returns the request to its
host, which presents the same request again later, while the arbiter moves on. ACCEPT and SKIP advance the host's
stream, and a skipped write sends nothing. The arbiter masks a host while its shared write is in P1 or P2, so a host
that issues only shared writes gets one pick every three cycles. Because compare, decision and insertion all happen
in P1, no two valid entries ever hold one line.

An entry is released in the cycle after its write's completion has been checked against the record and its golden
lookup sent. The order of that lookup and the next writer's issue lookup at the bank does not matter, because the
distance update takes a minimum. If the write times out instead, the entry is marked failed, loses its claim and stays
valid until the next core reset. Later writes to that line are skipped and counted rather than retried for ever. When every
entry has failed, ``STATUS.ct_dead`` is set and every shared write is skipped.


Time-out
--------

The register block emits an epoch tick every ``TIMEOUT`` core cycles (default 4,096), shared by both ports. Each
outstanding tag has a two-bit age that is cleared at allocation and counts ticks, saturating at 3. A tag of age 3
has timed out. It is logged (code 9) with the record's fields, no longer outstanding, its epoch advanced, and it is
quarantined until the next core reset. A late response to it is then an unknown-tag failure.

A time-out is processed through the completion path, in a cycle in which the screen-result stage holds no response
and the drain is over, and the lowest timed-out tag goes first. A tag therefore times out at the third tick after
its allocation, between 2 x ``TIMEOUT`` + 1 and 3 x ``TIMEOUT`` cycles after it (8,193 to 12,288 cycles with the
default, 7.3 to 10.9 µs), or later. A response never times out when it reaches the screen within 2 x ``TIMEOUT``
cycles of the tag's allocation. ``TIMEOUT`` must be set so that 2 x ``TIMEOUT`` exceeds the device's longest round
trip.

This is a known weakness. A saturated S2M header lane, with a header at the screen in every cycle, delays every
time-out until the lane leaves a gap. At the target rate a port receives one header per cycle, so its time-outs
wait until the traffic eases.

The read check is exact only while no tag lives across 2\ :sup:`21` - 256 writes to its line. A tag lives less
than three epochs and a line takes at most one write per cycle, so ``TIMEOUT`` must be at most 698,965 cycles
((2\ :sup:`21` - 256) / 3). A port sends at most one write every two cycles, which leaves a factor of two for
time-outs delayed by a busy header lane.


Throughput
----------

Per port and per two cycles the link carries one write (header and two beats) and one read request on M2S, and
one read response (header and two beats) and one write completion on S2M. That is one 64-byte line every two
cycles each way, 500 lines per 1,000 cycles, or 64 B x 1.125 GHz / 2 = 36 GB/s per port and direction. The data
lanes are then fully used, so every unit on the path accepts one request or beat per cycle without a bubble. The
target holds when no shared-line conflict stalls the port, for private writes and any reads, with a device round
trip ``R`` up to 100 cycles. ``R`` counts from a header leaving the M2S pins to its response header reaching the S2M
pins.

The bounds below set that range.

* Golden lanes. Each requester makes one lookup per cycle at the target rate, alternating write and read, so each
  lane runs at half its capacity and four requesters load the 16 banks to a quarter on average.
* Tags. A tag is held from its allocation at send to the release at the screen, ``R`` plus five cycles (two before
  the header reaches the pins, three from the S2M pins to the screen result), and the free list offers it again two
  cycles later. A port allocates one tag per cycle, so 128 tags sustain the rate while ``R`` + 7 <= 128, that is
  ``R`` up to about 120 cycles (107 ns). Each quarantined tag lowers the bound by one cycle.
* Conflict table. A shared write holds its entry from P1 to its completion, about ``R`` + 22 cycles, so both ports
  together can sustain at most ``CONFLICT_DEPTH`` / (``R`` + 22) shared writes per cycle, whatever the lines. At
  ``R`` = 100 and 16 entries, the depth set after the first synthesis, that is 0.13 writes per cycle, against the
  1.0 write per cycle of both ports at the target. ``TABLE_FULL`` counts the cycles lost to a full table.

The workload figure is measured with strict write and read alternation in every host, over random (LFSR) lines of
the private windows, because the target is defined for one write and one read every two cycles per port. The
testbench reports the lowest rate over both ports and both directions as ``FIGURE lines_per_kcycle N``, and the
target is 500 or more. Random opcode order (write weight 8) is measured as well and reported as
``random opcode order lines_per_kcycle N``. Neither kind is capped by the other at this mix, and the rates follow
the hosts' draws, so no figure holds for every seed. The bench run ``workload`` measures it with the seeds
0x1000 + 977 x ``h``, LFSR lines of the 256-line private windows, a device round trip of 100 cycles, 600 cycles of
warm-up and a window of 4,000 cycles. With those it requires, on each port, the leading kind to reach 475 and the
header lane 930 headers per 1,000 cycles.


Bank mapping and strides
------------------------

The bank XORs the three nibbles of the golden index. Strides of 16, 64 and 256 lines, which would put every lookup
of a low-bit mapping on one bank, now walk all 16 banks. No stride puts a whole stream on one bank, since the
mapping is one-to-one and a stream of period ``P`` of at least 16 visits every bank ``P`` / 16 times. Some strides
still send a run of 16 or more consecutive requests to one bank. Such a run halves the port's rate while it lasts,
because the port's issue and completion lookups then share one bank that serves one lookup per cycle.

In strided mode the offset of a window of 2\ :sup:`n` lines advances by ``STRIDE`` modulo 2\ :sup:`n`. With an
index base that is a multiple of 2\ :sup:`n` (the shared default, 0xC00 with 2\ :sup:`10` lines, is one), the
bank of the k-th request is the nibble fold of k x ``STRIDE`` mod 2\ :sup:`n` XORed with a constant. A run of 16 or
more requests on one bank occurs exactly for these strides, taken modulo 2\ :sup:`n`:

* 15 x 2\ :sup:`j` and 17 x 2\ :sup:`j` for j = 0 to n - 8, and 2\ :sup:`n` minus each of them
* in a window of 4,096 lines also 255, 257, 3,839 and 3,841

.. list-table:: Strides with runs of 16 or more requests on one bank
   :header-rows: 1
   :widths: 22 78

   * - Window (lines)
     - Strides in lines
   * - 256
     - 15, 17, 239, 241
   * - 512
     - 15, 17, 30, 34, 478, 482, 495, 497
   * - 1,024
     - 15, 17, 30, 34, 60, 68, 956, 964, 990, 994, 1,007, 1,009
   * - 2,048
     - 15, 17, 30, 34, 60, 68, 120, 136, 1,912, 1,928, 1,980, 1,988, 2,014, 2,018, 2,031, 2,033
   * - 4,096
     - 15, 17, 30, 34, 60, 68, 120, 136, 240, 255, 257, 272, 3,824, 3,839, 3,841, 3,856, 3,960, 3,976, 4,028,
       4,036, 4,062, 4,066, 4,079, 4,081

For example 272 (0x110) adds the same value to two nibbles at every step, so k x 272 for k = 0 to 15 folds to
bank 0. A stride of 15 moves two nibbles in opposite directions, so k x 15 for k = 1 to 16 folds to bank 15.
Windows below 256 lines have no such stride. An unaligned index base moves the carries, which shifts and can shorten
or lengthen these runs, so the list is exact only for aligned bases.


Floorplan
---------

The outline is a rectangle twice as wide as it is tall, at 52% starting utilization of the netlist that
placement starts from, scan flops included, inside a 2 µm margin. Its core area follows from that netlist's cell
area:

   A = (A\ :sub:`cells` + 20 x 280.9 µm²) / U,   W = sqrt(2 A),   H = W / 2

where 280.9 µm² is one macro (8.36 x 33.6 µm) and U the utilization (0.523 in release 1.3, section RTL freeze).

The flow fixes the macros and the port registers and leaves the other cells to the timing- and routability-driven
global placer. Port 0 occupies the west half and port 1 the east half. The regions from south to north are:

* South band, free of macros, max(30 µm, H / 4) deep (35.5 µm in the trial placement run): port registers, credit
  logic, the S2M header FIFOs, expanders and checkers, each port's logic under its own pins. Each link pin's
  register is held right above its pin during global placement, eight rows deep, and may move only in
  legalization. Port 1's band is then a translated copy of port 0's, not a mirror, because the pin order repeats
  port by port. Mirroring it would put port 1's M2S logic under its S2M pins and cross about 660 nets in the band.
* Two rows of macros directly above the band. The 16 banks stand in eight columns of two, banks 0 to 7 west of the
  crossbar and 8 to 15 east of it, each with its pin edge towards the crossbar and its bank logic in the channel on
  that side. Each port's two tracker macros stand in the same rows at the west (port 0) or east (port 1) core edge,
  flush with it and facing inwards. Only this macro area is mirrored about the vertical centre line. The farthest
  bank sets the wire length in the six-cycle lookup loop, which has a register at each end of every long wire.
* North, in the strip above the macros (H minus the band minus 2 x 33.6 µm, about 39 µm in the trial placement
  run): hosts 0 to 3 to the west, hosts 4 to 7 to the east, and the register block in the centre under the AXI
  pins.

Across each half lie a tracker, the tracker channel, four bank columns with three bank channels, and half the
crossbar. The bank channels and the crossbar half share the width left by the five macros, and the tracker channel
takes 1.5 shares:

   c = floor((W / 2 - 5 x 8.36 µm) / 5.5),   crossbar width 2 c

In the trial placement run c was 18 µm, the crossbar 36 µm and the tracker channel 28.4 µm.

Macros keep R0 or MY orientation, since their pins on M4 must stay horizontal. A soft keep-out of 3 µm along each
macro's pin edge leaves its tracks to pin escape and its rows to the hold buffers of the macro inputs, and every
gap narrower than 6 µm between macros gets a soft blockage.

The south edge carries the 1,360 link pins on M5 (680 per port, 356 for M2S and 324 for S2M). Each port's pins are
centred in its half of the die at the pitch

   p = floor((W\ :sub:`die` / 2) / 680 / 0.048 µm) x 0.048 µm

which was 0.192 µm (four M5 tracks) in the trial placement run. Port 1's pins are port 0's translated by half the
die width rounded to the M5 track, 144.24 µm in the trial placement run. The north edge carries 181 pins (112 AXI,
4 clock, reset and phase, 65 scan). The AXI, clock and reset pins sit in the middle at a pitch of four M5 tracks,
and the 32 pairs of scan input and output are spread over the rest of the edge, 16 on each side.

The pin-order check (``make check-pin-order``, ``flow/check_pin_order.tcl``) reads the port table and the pin order
of the interface document, and the layer, pin counts and pitches of this section. It compares with them the edge,
layer and track of every pin of a placed or routed database, the order of the link pins from west to east channel by
channel in field order, their pitch and the translation of port 1, and the grouping of the north-edge pins. It fails
on any difference and on any table that it cannot read. On run ``release5`` it passes on the final database, with
1,360 link pins in the document's order at 0.192 µm, port 1 moved by 151.632 µm, and 181 north pins.

The supply grid uses the M1 and M2 rails, M5 and M6 straps at 5.4 µm pitch, and M7 straps at 10.8 µm, which are the
supply pins. The macros take their M4 supply pins from the M5 straps above them.

The lookup loop of run ``release5`` (flow of commit 01dfa0a) was timed on the routed database with its extracted
parasitics
by ``make golden-loop`` (``flow/golden_loop.tcl``), setup at SS with the slow libraries and hold at FF with the fast
libraries, in ``func``. For each requester and bank, a cell holds the worst slack of the paths from the requester's
lane queue to the bank's input register and from the bank's output register to the requester's return register.
The last two columns hold the paths that the loops through all banks share, from the requester into its lane queue
and from its return register into the requester. The loop through a bank is therefore as good as the least of its
cell and these two columns. The paths inside a bank, from its input register to its output register, are not in
the tables. The bank farthest from the requester is in bold, by the distance from the centre of the requester's
loop registers to the centre of the macro.

.. generated by flow/golden_loop.tcl (make golden-loop) from 6_final.odb and 6_final.spef of run release5

.. list-table:: Worst setup slack of the lookup loop at SS (ps)
   :header-rows: 1
   :stub-columns: 1

   * - Requester
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - to lane queue
     - from return register
   * - port 0 issue
     - +144.9
     - +118.2
     - +173.0
     - +113.7
     - +169.9
     - +202.5
     - +181.9
     - +213.0
     - +152.0
     - +228.7
     - +167.4
     - +174.4
     - +135.7
     - +166.4
     - +122.8
     - **+169.6**
     - +152.4
     - +118.2
   * - port 0 completion
     - +74.7
     - +128.1
     - +120.1
     - +68.4
     - +93.2
     - +106.6
     - +42.4
     - +39.9
     - +68.2
     - +61.6
     - +53.9
     - +84.3
     - +44.4
     - +49.8
     - +81.1
     - **+45.6**
     - +183.3
     - +389.6
   * - port 1 issue
     - +54.2
     - **+56.4**
     - +73.6
     - +41.1
     - +66.7
     - +115.0
     - +95.6
     - +162.9
     - +96.7
     - +186.9
     - +149.4
     - +155.2
     - +89.8
     - +90.8
     - +107.3
     - +160.6
     - +177.2
     - +27.4
   * - port 1 completion
     - **+34.7**
     - +34.1
     - +59.5
     - +60.8
     - +35.9
     - +56.0
     - +76.5
     - +112.0
     - +85.0
     - +119.4
     - +124.8
     - +126.1
     - +114.7
     - +122.8
     - +76.0
     - +95.0
     - +146.8
     - +410.5

.. generated by flow/golden_loop.tcl (make golden-loop) from 6_final.odb and 6_final.spef of run release5

.. list-table:: Worst hold slack of the lookup loop at FF (ps)
   :header-rows: 1
   :stub-columns: 1

   * - Requester
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - to lane queue
     - from return register
   * - port 0 issue
     - +42.3
     - +50.1
     - +31.6
     - +26.1
     - +34.6
     - +42.9
     - +31.6
     - +32.3
     - +34.0
     - +41.4
     - +41.1
     - +45.2
     - +50.3
     - +48.2
     - +42.5
     - **+58.5**
     - +22.3
     - +6.0
   * - port 0 completion
     - +29.3
     - +41.3
     - +42.8
     - +39.5
     - +40.6
     - +23.1
     - +24.8
     - +36.7
     - +16.4
     - +28.2
     - +22.8
     - +42.1
     - +53.1
     - +49.6
     - +57.7
     - **+45.1**
     - +31.0
     - +28.2
   * - port 1 issue
     - +71.0
     - **+79.5**
     - +76.0
     - +69.9
     - +72.1
     - +69.6
     - +40.5
     - +43.1
     - +29.6
     - +40.2
     - +33.2
     - +15.9
     - +31.8
     - +46.1
     - +36.3
     - +54.0
     - +16.2
     - +5.7
   * - port 1 completion
     - **+91.9**
     - +94.8
     - +82.6
     - +86.0
     - +80.1
     - +69.6
     - +48.3
     - +54.9
     - +45.5
     - +54.4
     - +51.0
     - +34.6
     - +47.5
     - +24.2
     - +19.7
     - +17.9
     - +13.1
     - +14.2

Every path timed here meets setup and hold. At SS the least slack is +27.4 ps, on the path from the return register
into the arbiter that all of port 1's issue loops share. Port 0's issue loops keep +113.7 ps (bank 3). Of the
completion lanes, port 1's have the least, +34.1 ps to bank 1 and +34.7 ps to their farthest bank, bank 0, and port
0's +39.9 ps to bank 7. At FF the least hold slack is +5.7 ps, again on the shared path from the return register
into port 1's arbiter, and +6.0 ps on port 0's; the completion lanes keep +13.1 ps (port 1) and +16.4 ps (port 0,
bank 8).

.. figure:: images/macros.png
   :width: 100%

   Macros of run ``release5`` (flow of commit 01dfa0a) with the bank numbers, the south band shaded, the crossbar's cells in
   green, and the loop registers of port 0 issue (red), port 0 completion (orange), port 1 issue (blue) and port 1
   completion (cyan) with a cross at their centre. The grey macros at the core edges are the trackers, and a yellow
   line marks each macro's pin edge. Drawn by ``make golden-loop``.

Run ``strides`` opens with a timing of the completion read lookup at every bank of both ports, at the pins: with
one read in flight and the device holding each response to a chosen cycle, a stale read shows in ``FAILURES``
exactly 7 cycles after a screened-out response at all 16 banks (bench on commit f829bf8). That figure is the lookup
plus 0 or 1 cycle of verdict, since the completion pipeline does not fix whether a screened-out response passes
both verdict stages, so the run shows each bank within one cycle of the others and at most 7, not the six-cycle
bound itself. The issue lookups and the write-completion lookups cannot be timed at the pins, because the issue
pipeline offers its request at pick + 15 whatever the lookup takes, and no verdict waits for a write completion's
lookup.


Clock tree
----------

One tree carries ``clk`` from its north-edge pin. The tree builder makes an H-tree of ``BUFx24`` buffers over the
registers and a subtree below each of the 264 clock gates, and inserts delay buffers so that gated and free
registers arrive together. Three parts of the structure are set by the flow around it (``flow/clock_prepare.tcl``
and ``flow/clock_finish.tcl``):

* The register files' clock pins are taken off the clock before the tree is built, since the builder would put
  them on a macro tree of their own. Afterwards each register file gets a ``BUFx24`` of its own, hung two levels
  above its launching registers on their own clock path, from a net within 90 µm, or else the nearest free net at
  that depth. The macro then clocks ahead of its launching registers by the delay of the levels it skips, at every
  corner, so that the 50 ps hold of its inputs is met by the clock rather than by hold buffers. A tap chosen by its
  arrival at one corner (run ``route3``) left bank 8 55.5 ps from its aim and missed hold there.
* The builder treats the AXI clock gate as a register and pads its clock input with delay buffers. The flow removes
  them, lets the gate drive one ``BUFx24`` beside it, and hangs the gate on the clock path of the ``clk`` registers
  that exchange data with ``aclk``, at the depth that gives the ``aclk`` registers the same number of levels and
  the same cell types as those registers. The two branches then track across corners: a gate at the root with its
  subtree below it, as in run ``route3``, arrived 7 ps early at SS and 48 ps early at FF.
* Clock wires are estimated on M4 (``set_wire_rc -clock -layer M4``), since the tree routes on M4 to M7. On run
  ``route3``'s tree this came within 14 ps of sign-off's extracted insertion at SS, and the platform's estimate
  was 55 ps over it.
* Each scan chain is reordered by clock leaf (``flow/scan_reorder.tcl``): it keeps its registers, and visits the
  leaf nets in the order it first reached them, with the registers of each leaf in their old order. A chain
  stitched by location alone steps between branches of the tree at random, and every such step is a hold check
  across two branches' skew.
* The constraints are read again once the tree is built, so that the port budgets count from the mean arrival of
  the built tree, and setup and hold are repaired at the slow and fast corners with 10 ps of hold margin. Hold
  repair may use the platform's delay cells (``HB1xp67`` to ``HB4xp67``), which its don't-use list bars.
* Global route's repair works to 10 ps of hold margin, and to 70 ps at the first register of each scan chain,
  whose clock pin gets 60 ps more hold uncertainty for that stage only (``flow/global_route_pre.tcl``). In run
  ``route4``, with 10 ps everywhere, sign-off read -16.3 ps at FF after detailed routing on the path from
  ``scan_in[0]`` to its first register, so the estimate before routing ran 26 ps optimistic there; 30 ps on every
  endpoint left 27,276 endpoints to repair and was stopped. With 30 ps at those 32 registers, run ``release3``
  still read -8.4 ps there: the routed tree moved the register nearest the mean arrival, from which the scan
  inputs' budgets count, by about 40 ps against global route's. In OpenSTA a pin's hold uncertainty also clears
  the clock's setup uncertainty at that pin, so global route times those 32 registers' setup optimistic; the scan
  inputs' setup budget leaves over 300 ps there.
* The post-route repair (``flow/eco.tcl``) reads the committed constraints afresh once the routed parasitics are
  in, so that the port budgets count from the reference registers of the routed tree, as sign-off's do, and the
  first registers of the scan chains carry the constraints' own uncertainty. Its port-register round takes the
  mean arrival that the budgets count from: over all of a clock's registers, each taken midway between its early
  and late latency, at each loaded corner.

``aclk_en`` leaves a flop of the clock controller, which sits at the clock's source, so its budget counts from the
``clk`` pin. Since the gate now sits four levels down the tree, the enable reaches it with setup to spare and needs
hold padding there. ``flow/report_clock.tcl`` reports the arrivals and depth by sink group, one corner a session.


Timing budget
-------------

The slow corner is SS, 0.63 V, 100 °C with 5% late derate on cells and nets. The SRAM has only a typical view and
carries 10% derate. Hold is checked at SS and FF with 8 ps of uncertainty. Port delays count from the mean clock
arrival at the block's registers, so the tree's insertion delay cancels and only the port registers' skew remains:
sign-off holds each port register within 5% of the period (44.4 ps) of that mean at every corner, and the
specification's own target holds the link port registers within 30 ps of their own mean (``make check-targets``).
The constraints limit fanout to 32 in both modes, so that every repair stage splits a high-fanout net before
routing; in run ``release3``, without a limit, two buffer nets of 124 and 102 loads broke the 0.32 ns slew limit on
their routed wires.

.. list-table:: Stage budgets
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Budget
     - Before derate
   * - core stage
     - 888.9 - 27 = 861.9 ps
     - 820.9 ps
   * - SRAM read into a flop beside the macro
     - 218 ps x 1.10 = 240 ps of the 861.9 ps
     - 
   * - link input, pin to flop, or link output, flop to pin
     - 888.9 - 356 - 27 = 506 ps
     - 482 ps
   * - AXI input or output
     - 1,777.8 - 980 - 27 = 771 ps
     - 734 ps
   * - ``aclk_en`` to the clock gate
     - 888.9 - 444 - 27 = 418 ps
     - 398 ps
   * - scan in ``shift``
     - 10,000 - 5,000 - 27 = 4,973 ps
     - 
   * - placed timing before routing
     - worst slack no worse than -44 ps (5% of the period)
     - 

A core stage holds roughly 12 to 15 gate levels at SS. The conflict check (40-bit compare, ``CONFLICT_DEPTH``-way
OR, decision and insert) must fit in P1. The expander registers the first word and makes a whole beat in its second
cycle, and the checker rebuilds and compares a beat's four words in one cycle, from the beat's input register to a
match flop. Each bank and tracker input needs about 50 ps of hold, so the SRAM clock pins are planned to arrive
ahead of the flops that drive them.

.. list-table:: Port groups
   :header-rows: 1
   :widths: 18 20 20 16 26

   * - Group
     - Driver or load
     - Delay outside
     - Clock
     - Reason
   * - link inputs (S2M lanes, M2S credits)
     - ``BUFx4_ASAP7_75t_R``
     - 356 ps, min 0
     - ``clk``
     - the controller abuts, its output register drives the pin through its own buffer
   * - link outputs (M2S lanes, S2M credits)
     - 3 fF
     - 356 ps, min 0
     - ``clk``
     - one input register of the controller and a few µm of wire
   * - AXI inputs
     - ``BUFx8_ASAP7_75t_R``
     - 980 ps, min 0
     - ``aclk``
     - the management processor is across the die, the line arrives through the last of its repeaters
   * - AXI outputs
     - 10 fF
     - 980 ps, min 0
     - ``aclk``
     - the first repeater of that line and the wire to it
   * - ``aclk_en``
     - ``BUFx4_ASAP7_75t_R``
     - 444 ps, min 0
     - ``clk``
     - a flop of the clock controller at the clock's source drives only the gate at the root of the tree, so the
       delay counts from the ``clk`` pin, not from the registers' mean arrival, and the controller gets half the
       period
   * - ``clk``
     - ``BUFx8_ASAP7_75t_R``
     - 
     - 
     - the last buffer of the device's clock tree
   * - ``rst_n``
     - ``BUFx4_ASAP7_75t_R``
     - 888 ps max to the first stage, no hold
     - 
     - asynchronous, enters a two-flop synchronizer
   * - ``axi_aresetn``
     - ``BUFx8_ASAP7_75t_R``
     - 888 ps max to the first stage, no hold
     - 
     - from the management processor across the die, enters a two-flop synchronizer
   * - scan inputs and outputs
     - ``BUFx4_ASAP7_75t_R``, 5 fF
     - 5 ns
     - ``clk`` in ``shift``
     - the device's test access, at the 100 MHz shift clock


Cell count
----------

The plan estimated about 53,000 cells, as below. The first synthesis of the full RTL gave 130,035 cells, 29,364 of
them flops, and a later synthesis 113,121 cells. Both are far above the estimate. The specification's cell limit
plans 100,000 cells and accepts up to 1.5 times that. The planned size is now about 115,000 cells, the count of
the frozen RTL. The locked setting of 100,000 is unchanged.

.. list-table:: Cell estimate of the plan
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - hosts (8)
     - 7,000
   * - issue arbiters (2)
     - 4,000
   * - conflict table (32 entries)
     - 7,000
   * - expanders (2)
     - 4,000
   * - checkers with response screens (2)
     - 8,000
   * - golden banks and crossbar (eight lanes, lane queues)
     - 12,000
   * - tag trackers (2)
     - 1,600
   * - link ports (2)
     - 3,000
   * - register block (configuration, counters, failure log)
     - 6,500
   * - total
     - about 53,000

Most of the difference is storage. ASAP7 has no flop with a load enable, so a stored bit that must hold its value
costs a flop and a multiplexer unless its register is clock gated. The largest stores are the pipeline registers of
the 16 golden banks, the configuration registers of the eight hosts, the link ports' header FIFOs and port
registers, the lane queues of the crossbar, the arbiters' lane buffers, the checkers' read contexts and the
trackers' per-tag state. ``CONFLICT_DEPTH`` is set between 16 and 48 to bring the count near the estimate. The
first synthesis of the full RTL gave 119,102 cells at 32 entries and 114,976 at 16, so the default is 16. Every cell
serves the function, and no logic is added to reach a size.


RTL freeze
----------

The RTL was frozen at commit 8b5b803, after the first routed run (run ``route1``). Later changes to the RTL need a
reason from a report, a review or a failing test, named in the commit. Three changes have been made since:

- commit d4ac1e8, ``rtl/mhx_checker.sv``: the worst setup path of run ``route2``'s sign-off (func at SS, -42.6 ps,
  from ``line_write_ptr`` to ``check_ok`` of port 0's checker) ran through the beat queue's write pointer and its
  4:1 line select into the beat compare. Beat 1 now compares against a copy of beat 0's word 0 held in a register
  of its own, and an assertion checks that the copy equals the queue line that beat 1 completes. The function is
  unchanged; bench, coverage and mutants pass on it.

- commit f9b6c69, ``rtl/mhx_checker.sv`` and ``rtl/mhx_expander.sv``: the worst setup path of run ``route3``'s
  sign-off (func at SS, -4.1 ps) ran from the in-use key ``u_regs.key[50]``, a register of the register block in
  the north, to ``check_ok`` of port 0's checker in the south band. Each checker and expander now mixes with a copy
  of the key of its own, loaded every cycle, and an assertion in each checks that a beat is compared or expanded only
  while the copy equals the key (section Pattern key and configuration in use). The bench passes on it.

- commits a0b43ae and 6125523, ``rtl/mhx_golden_xbar.sv`` and ``rtl/derrick_mhx.sv``: the RTL comparison of run
  ``release2``'s sign-off failed on 32 bank registers behind crossbar queue flops that held a lane's constant
  (the operation code of the completion lanes), which synthesis removes. The crossbar now takes the operation, and
  an issue write's port bit, from the lane instead of queueing them (section Issue pipeline), and the
  top level asserts that every requester keeps to the lane map. The function is unchanged; bench, coverage and
  mutants pass on it (run ``lane_map``).

The outline is derived from the netlist that placement starts from, scan flops included. The RTL of commit
01dfa0a synthesizes to 116,603 cells with 21,466.0 µm² of cell and macro area (run ``release5``). The scan swap
turns its 25,135 flops into SDFH, 0.0729 µm² larger each, ahead of the sizing, and the floorplan then holds
23,412.2 µm² (register files at their LEF area). At 52.3% utilization the outline follows from the floorplan
formula:

   A = 23,412.2 µm² / 0.523 = 44,765 µm²,   W = sqrt(2 A) = 299.22 µm,   H = 149.61 µm

The floorplan stage adds the 2 µm margin and rounds the core to the placement grid: the core is 299.214 x
149.310 µm (5,541 sites of 0.054 µm and 553 rows of 0.27 µm), from (2.052, 2.160) µm, and the die 303.303 x
153.652 µm, 46,603 µm² (0.0466 mm²; floorplan log and ``make outline``, run ``release5``). The die-area band of
45,750 to 46,680 µm² was derived from release 1.2's synthesized area (21,211.4 µm²) with the scan swap at 52%.
Release 1.3's RTL adds 255 µm² to that, and at 52.0% the die lies above the band (46,807 µm² for the RTL of
commit 3277d9b), so the utilization is 52.3%, within the target's tolerance of one point.


Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Derivation or bound
     - Value
   * - standard-cell count and area
     - Cell count, at most 1.5 x 100,000 cells
     - 116,603 cells at the RTL of commit 01dfa0a (synthesis, run ``release5``); 129,376 placed in the final
       netlist (sign-off, run ``release5``)
   * - ``CONFLICT_DEPTH``
     - 16 to 48
     - 16 (run ``synth_depth``)
   * - outline W x H
     - Floorplan formula
     - 299.214 x 149.310 µm core, 303.303 x 153.652 µm die (run ``release5``)
   * - placed worst slack at SS
     - at least -44 ps
     - -1.8 ps in func (run ``route1``)
   * - worst routed slack from each requester to each bank
     - six-cycle lookup loop
     - +27.4 ps setup at SS and +5.7 ps hold at FF, both on the return path into port 1's arbiter, tables in
       section Floorplan (``make golden-loop`` on run ``release5``)
   * - port register skew and insertion delay
     - within 30 ps of the mean
     - 18.3 ps over 1,344 link registers at a mean of 420.4 ps, 4.8 ps over 98 AXI registers, on the final
       database's extraction at SS (``make check-targets``, run ``release5``); the post-route repair put every
       port register within 28.2 ps of sign-off's mean over all registers (limit 44.4 ps)
   * - scan chain balance
     - 32 chains, each within 2% of its clock branch's mean length
     - 30 clk chains of 786 to 787 (0.11%), 2 aclk chains of 793 (run ``release5``, final database)
   * - ``FIGURE lines_per_kcycle``
     - 500 or more
     - 500 (bench run ``workload``, commit 1632ec0)
   * - ``random opcode order lines_per_kcycle``
     - leading kind 475, headers 930 per 1,000 cycles, on the bench's seeds and window (Throughput)
     - 464 for the lower kind; port 0 482.5 writes and 466.0 reads, port 1 479.7 writes and 471.5 reads (bench run
       ``workload``, commit 3277d9b)
   * - static IR drop per rail
     - 3% with 1.2 mW per macro
     - VDD 1.58% (11.1 mV), VSS 1.69% (11.9 mV), static, fed over the 28 pin shapes of each rail on M7
       (sign-off on run ``release5``)
   * - results of the Murphi models ``mhx_protocol`` and ``mhx_pipeline``
     - ordering and pipeline rules above
     - no error in the four model runs, every fault variant stopped on its error
