Throughput and mutation runs of the bench
=========================================

These runs of ``signoff run signoff/derrick_mhx.toml --only lock,design,bench,coverage,mutants`` decided the
arbitration and buffering of the issue path and the tests that the mutation check asked for.

Throughput
----------

The target leaves no slack: per port the M2S header lane and data lane are both fully used at one write and one
read every two cycles, so a lost cycle is never made up.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - workload
     - latency120
     - credit_skew
   * - 000d8e9
     - first full run (bench still expected 16/32 S2M credits)
     - 497
     - 492
     - 491
   * - 19ca1ac
     - pick balances writes and reads; six credits per golden lane
     - 499
     - 499
     - 498
   * - 11a539d
     - every request released 15 cycles after its pick
     - 500
     - 500
     - 500

Round robin over four hosts that each alternate wrote runs of four writes, which the data lane could not take; the
balanced pick removed them. Bank conflicts stalled the checker on four lane credits, and each stall became a
backlog that held tags and beat credits. The remaining loss came from lookups delayed by bank conflicts while the
buffers held no released backlog. A fixed release time gives six cycles of slack against those delays.

Random opcode order first had a fixed bound of 480 and failed at 460, then 464 after the picks were balanced over
the last 17 picks:

.. code-block:: text

   BENCH FAIL random opcode order: 460.1 lines per 1000 cycles, below 480 (cycle 15564)

A scheduler that keeps each host's requests in order cannot reach that bound: port 0's hosts drew 51.2% writes in
the window, and since the link carries at most 500 writes, its reads are capped near 477. The run now requires
the leading kind to reach 475 and the header lane 930 per 1,000 cycles on each port, which it meets (482.5 writes
and 466.0 read requests on port 0).

Mutants
-------

.. list-table::
   :header-rows: 1

   * - commit
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - what changed in the bench
   * - 1632ec0
     - 23
     - 15
     - first run; coverage passed
   * - 6a3ebcd
     - 25
     - 20
     - every tag of a port timed out once and held out of use, every bank contended by all eight lanes, shared-write
       picks counted, initialization read back as unchecked, a completion released 300 versions late
   * - 1862cf7
     - 26
     - 20
     - a completion released across the 65,536 boundary of a line's version, then a stale read

The survivor in a bank's upper version-difference bit led to a boundary case in the faults run: a line's version
crosses 65,536 while a completion with a borrow in the low byte is released, and a stale read after it must fail
with code 2 (seen 65,533, lo 65,534, hi 65,540). It costs about 2 s of the run's time and catches that mutant, which
brings the count to 26 of 30 and 20 of 20, both above their bars.

Three survivors remain, and no bench run can reach them (run ``strides``, commit cc0f2ce with the bench of the
next commit: 27 of 30 and 20 of 20, bench 15 of 15).

- An event counter's bit 27 (``u_regs.g_port[1].g_counter[1]``) takes 2^27 events, about 134 million cycles, and
  the counters cannot be preloaded from the pins.
- The arbiter's mask of a host whose shared write is in P1 (``mhx_issue_arb.sv`` line 116) never acts, because the
  host withdraws its request in the cycle after the pick. ``tests/formal/arbiter_mask.sby`` proves by k-induction,
  over one port's arbiter and its four hosts with every other input free, that no host presents a request while its
  shared write is in P1 or P2 (``make mutant-proofs``, pass). A copy of the host that keeps its request fails it.
- The order in which initialization visits the words (``u_golden.init_word[3]`` inverted) changes nothing visible:
  every one of the 128 words is still cleared, ending on word 127, and no lookup reads a bank while it is cleared.
  ``tests/formal/golden_clear.sby`` proves the second part over ``mhx_golden`` with the register file as a black
  box (pass); with the initialization gate removed from the crossbar it fails. That write-backs are dropped while a
  bank is cleared was read from the RTL, not proved.

The crossbar queue slot's stored bank bit (``queue_bank[165]``) has been caught since commit a778734 by the read
check against the last idle point. The stride-0x110 bursts of ``strides`` now also end at idle points with a
10-cycle device round trip, so that write completions wait in every slot of the queue: that run alone catches all
192 stored bank bits in a fault sweep of the RTL (145 before), and it catches mutant 1 on the sign-off mutant
netlist. The sweep used the project's own fault injection on an RTL copy of the crossbar, not signoff's mutants.
Both proofs treat the hosts' and the arbiter's resets as one signal; in the block they are two registers loaded
from the same synchronizer, equal from the second clock edge.
