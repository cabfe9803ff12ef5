Derrick-MHX design review
=========================

The plan was reviewed before design work began. Concrete cases were worked through it step by step: area and pin
counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below is a fault shown by its failing case. The plan was changed for every
finding except R10. Bench runs are named by their ``+test`` argument, as listed in the bench's run list of the
design description, and the Murphi models by their file names.

.. list-table:: Findings on the plan
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With a pipelined conflict check, port 0 inserts a write to shared line X two cycles after its pick, and port
       1 compares its own write to X before that. Both writes are in flight, the device applies the later version
       first, and a correct read of the earlier one fails.
     - high
     - Compare, decide and insert in P1. The two lookups of a cycle are compared with each other, and the tie
       winner alternates.
     - ``+test=conflict`` (ports zero and one cycle apart, two hosts of one port back to back), the assertion that
       no two valid entries hold one line, ``mhx_pipeline``
   * - R2
     - A lane that holds one lookup loses its slot at every bank collision. The target equals the link's ceiling,
       so the slot is never made up and the rate stays below 500 lines per 1,000 cycles.
     - high
     - A six-entry queue with six credits on each of the eight lanes, with only its head competing, an elastic
       issue path after P2, and a pick that keeps the port's writes and reads level.
     - ``+test=workload`` (strict alternation over random lines, then random opcode order against the lanes
       its own mix can fill), ``+test=strides`` (aligned sequential streams)
   * - R3
     - With the bank taken from the low four index bits, every stride that is a multiple of 16 lines sends all of a
       port's lookups to one bank, which serves one per cycle against the two the port needs.
     - high
     - Bank = ``idx[3:0] ^ idx[7:4] ^ idx[11:8]``. The specification lists the strides that still give runs on one
       bank.
     - ``+test=strides`` (16 and 64 lines)
   * - R4
     - With a pending-write count, writes 5 and 6 are applied in order but the completion of 6 returns first. A
       read then gets ``lo`` = 5, and a device that wrongly returns 5 passes.
     - medium
     - Keep the distance ``d``. A completion of ``w`` sets ``d`` to min(``d``, version - ``w``), and a read takes
       ``lo`` = version - ``d``.
     - ``+test=faults`` (out-of-order completions, then old data), ``mhx_protocol``
   * - R5
     - A tag held from P1 to the verdict covers ``R`` of only about 106 cycles. A shared write holds its entry for
       about ``R`` + 20 cycles, so 32 entries at ``R`` = 100 give both ports 0.27 shared writes per cycle.
     - medium
     - Allocate the tag at send and release it at the tracker read. Both bounds are stated, the target is defined
       for private writes and any reads at ``R`` up to 100, and ``TABLE_FULL`` counts lost cycles.
     - ``+test=workload`` (``R`` = 100), ``+test=latency120`` (``R`` = 120), ``+test=conflict`` (shared writes
       at ``R`` = 40 against the bound)
   * - R6
     - Closing the link ports through a core reset loses the credits that the controller returns meanwhile, or
       overflows it from a preset counter, and a late response matches a reissued tag. Closing them during an AXI
       reset alone drops responses and leaks tags.
     - high
     - ``rst_n`` also resets the controller's transaction layer. The credit counters leave reset first, the
       initial S2M credits and the first request follow the initialization, and an AXI reset leaves the link open.
     - ``+test=core_reset`` and ``+test=axi_reset`` (128 tags outstanding, no M2S credits, an access in the first
       cycle after the reset)
   * - R7
     - After one counter clear the register bit and the core's copy are both 1. An AXI reset returns the bit to 0,
       and the core sees a toggle and clears the counters and log that the AXI reset must keep. An initialization
       command fires the same way.
     - high
     - While either reset or the initialization is in progress, the core's copy follows the register bit without
       acting.
     - ``+test=commands``
   * - R8
     - A duplicated shared-write completion frees its entry and tag twice. An unknown tag reads an unwritten tracker
       row. A dropped completion holds its tag and entry, and the line retries for ever with nothing logged.
     - high
     - A response screen in flops per port. A mismatch is logged and dropped before it reaches the golden image,
       the table or the free list. A per-tag time-out logs and quarantines the tag.
     - ``+test=faults`` (duplicate, unknown tag, dropped completion), ``mhx_protocol``
   * - R9
     - A mirrored port 1 band puts its M2S logic under its S2M pins, and about 660 nets cross inside the 30 µm band.
     - high
     - Port 1's band is a translated copy of port 0's. Only the macro area is mirrored.
     - the floorplan check of every placed run (each port register within 30 µm of its pin in x), global route
       of the first routed run (overflow in the east half of the band)
   * - R10
     - The link output budget seems to leave out the clock insertion delay of about 306 ps to the port registers.
     - medium
     - No change. Port delays count from the mean clock arrival at the port registers, so the insertion delay
       cancels, and the SDC uses that reference.
     - clock tree stage of the first full run (latency and skew of the port registers, output paths at SS)

A second reading of the plan, after these fixes, worked resets, time-outs and configuration changes through it
and found five more faults.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset alone every version starts at 0 again, and data left in the device by the previous run
       passes as new data.
     - high
     - Key freshness rule. Each initialization consumes a key-written flag, which a core reset and an AXI reset
       clear, and the hosts run only with a fresh key (``STATUS.key_stale``). After every core reset software
       writes the key and issues ``COMMAND.init``.
     - ``+test=windows_key``, ``+test=core_reset``
   * - S2
     - Responses to requests sent before a core reset arrive after it and complete new requests that reuse their
       tags.
     - high
     - A drain after the initialization, in which S2M credits are returned, every response is discarded unlogged
       and no request is issued. Tag epochs in the header.
     - ``+test=core_reset``
   * - S3
     - One lost completion of a shared write blocks its line until reset, and every later write to it retries for
       ever.
     - high
     - The time-out marks the entry failed. Later writes to it are skipped and counted, and when every entry has
       failed ``STATUS.ct_dead`` is set and shared writes are skipped.
     - ``+test=timeout_shared``
   * - S4
     - Moving an address window without an initialization reports failures on a good device.
     - medium
     - Windows, sizes and index bases are copied into use only at initialization.
     - ``+test=windows_key``
   * - S5
     - When the controller leaves reset first, its initial M2S credits arrive before the block's counters leave
       reset and are lost.
     - high
     - An integration rule makes the controller wait 16 core cycles before its first credit and bounds the
       ``rst_n`` skew.
     - ``+test=credit_skew``

The design work itself found three more faults, one in the models and two in the first synthesis and testbench
runs.

.. list-table:: Findings during design
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A write completion is held back while its line's version comes round again. Its distance update gives
       ``d`` = 0, and a correct read of older data that the device still holds fails as stale.
     - high
     - ``TIMEOUT`` is bounded to 698,965 cycles, so that no tag lives across 2\ :sup:`21` - 256 writes to its
       line.
     - ``mhx_protocol``, which assumes the bound. The register does not enforce it.
   * - D2
     - A 32-entry beat FIFO of 256 bits on each S2M port is the largest store of the block and pushes the cell
       count far above the plan.
     - medium
     - 8 header and 8 beat credits. Each beat is compared with its rebuilt pattern as it arrives, and the checker
       keeps only word 0 and a match bit per line.
     - ``+test=workload``, ``+test=faults`` (beats of screened-out read responses)
   * - D3
     - A saturated S2M header lane gives the completion path no free cycle, so time-outs wait until the lane
       leaves a gap.
     - low
     - None. The time-out only has to fire eventually, and the delay is stated.
     - ``+test=faults`` (time-outs under a saturated S2M channel)
