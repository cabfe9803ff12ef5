Derrick-MHX interface
=====================

Derrick-MHX connects to the device's two-port CXL controller through four link channels on its south edge, and
to the management processor through an AXI4-Lite slave on its north edge. This document gives what is seen at
those ports and in the registers. The golden image, the read check and the pipelines behind them are described in
the specification.


Ports
-----

Link ports are timed on ``clk`` and AXI ports on ``aclk``, and every port is sampled or launched on the rising clock
edge. The edge column gives the side of the block that carries the pin.

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 8 7 46

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - north
     - core clock, 1.125 GHz, 100 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - async
     - north
     - core reset, active low, synchronized inside, shared with the controller's transaction layer
   * - ``aclk_en``
     - 1
     - in
     - ``clk``
     - north
     - high in every second core cycle, the one that ends on a rising edge of the AXI clock
   * - ``axi_aresetn``
     - 1
     - in
     - async
     - north
     - AXI reset, active low, synchronized on ``aclk`` inside
   * - ``p0_m2s_hdr``, ``p1_m2s_hdr``
     - 96
     - out
     - ``clk``
     - south
     - M2S request header
   * - ``p0_m2s_hdr_valid``, ``p1_m2s_hdr_valid``
     - 1
     - out
     - ``clk``
     - south
     - one header transfer in this cycle
   * - ``p0_m2s_data``, ``p1_m2s_data``
     - 256
     - out
     - ``clk``
     - south
     - M2S data beat
   * - ``p0_m2s_data_valid``, ``p1_m2s_data_valid``
     - 1
     - out
     - ``clk``
     - south
     - one beat transfer in this cycle
   * - ``p0_m2s_hdr_credit``, ``p1_m2s_hdr_credit``
     - 1
     - in
     - ``clk``
     - south
     - one pulse returns one M2S header credit to the block
   * - ``p0_m2s_data_credit``, ``p1_m2s_data_credit``
     - 1
     - in
     - ``clk``
     - south
     - one pulse returns one M2S beat credit to the block
   * - ``p0_s2m_hdr``, ``p1_s2m_hdr``
     - 64
     - in
     - ``clk``
     - south
     - S2M response header
   * - ``p0_s2m_hdr_valid``, ``p1_s2m_hdr_valid``
     - 1
     - in
     - ``clk``
     - south
     - one header transfer in this cycle
   * - ``p0_s2m_data``, ``p1_s2m_data``
     - 256
     - in
     - ``clk``
     - south
     - S2M data beat
   * - ``p0_s2m_data_valid``, ``p1_s2m_data_valid``
     - 1
     - in
     - ``clk``
     - south
     - one beat transfer in this cycle
   * - ``p0_s2m_hdr_credit``, ``p1_s2m_hdr_credit``
     - 1
     - out
     - ``clk``
     - south
     - one pulse returns one S2M header credit to the controller
   * - ``p0_s2m_data_credit``, ``p1_s2m_data_credit``
     - 1
     - out
     - ``clk``
     - south
     - one pulse returns one S2M beat credit to the controller
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     - ``aclk``
     - north
     - write address handshake
   * - ``axi_awaddr``
     - 12
     - in
     - ``aclk``
     - north
     - byte address of the write
   * - ``axi_awprot``
     - 3
     - in
     - ``aclk``
     - north
     - protection of the write, kept in ``STATUS[10:8]``
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     - ``aclk``
     - north
     - write data handshake
   * - ``axi_wdata``
     - 32
     - in
     - ``aclk``
     - north
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - ``aclk``
     - north
     - byte strobes, honoured per byte
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     - ``aclk``
     - north
     - write response handshake
   * - ``axi_bresp``
     - 2
     - out
     - ``aclk``
     - north
     - always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     - ``aclk``
     - north
     - read address handshake
   * - ``axi_araddr``
     - 12
     - in
     - ``aclk``
     - north
     - byte address of the read
   * - ``axi_arprot``
     - 3
     - in
     - ``aclk``
     - north
     - protection of the read, kept in ``STATUS[13:11]``
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     - ``aclk``
     - north
     - read data handshake
   * - ``axi_rdata``
     - 32
     - out
     - ``aclk``
     - north
     - read data
   * - ``axi_rresp``
     - 2
     - out
     - ``aclk``
     - north
     - always OKAY (0)
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - north
     - scan shift enable, opens every clock gate, low in ``func``, timed at the tester clock in ``shift``
   * - ``scan_in``
     - 32
     - in
     - ``clk``
     - north
     - scan chain inputs, one per chain
   * - ``scan_out``
     - 32
     - out
     - ``clk``
     - north
     - scan chain outputs, one per chain, low in the RTL until the chains are stitched

The power pins are ``VDD`` and ``VSS``.


Link channels
-------------

A lane transfers one header or one beat in every cycle in which its valid is high. A sender may send a header only
while it holds a header credit of that lane, and a beat only while it holds a beat credit. Each one-cycle pulse on a
credit input returns one credit. Both sides start with no credit after reset, and each receiver returns its initial
credits as pulses, at most one per cycle and lane, once its own reset has ended.

* The block returns 8 S2M header credits and 8 S2M beat credits per port, one pulse per cycle, from the first
  cycle after the golden initialization. After that it returns one header credit for every header that leaves its
  header FIFO for the response screen, and one beat credit for every beat slot it frees. A read response frees its
  two beat slots, one a cycle, when its header leaves the screen's first stage, which needs both beats to have
  arrived. No valid or credit output of the block is high before the initialization ends.
* The block counts M2S credits from the cycle after its reset synchronizer releases, and holds up to 255 header
  credits and 255 beat credits per port. A credit received in one cycle can be used in a later cycle (the exact
  delay is not specified).
* A write takes one header credit and two beat credits, all taken when its header is sent. A read request takes one
  header credit.

The block sends at most one header per port and cycle. A write's two beats go on the data lane in the order of the
write headers. Beat 0 goes in the same cycle as its header or later, and beat 1 in the data-lane transfer after
beat 0. A read request has no beat.

On S2M, beats belong to the read responses (``drs`` = 1) in header arrival order, two beats each. A header must
arrive no later than its first beat. A write completion has no beat.


Pin order
---------

The south edge carries the link pins in the controller's transaction-layer order, one channel after the other from
west to east: port 0 M2S, port 0 S2M, port 1 M2S, port 1 S2M. Within a channel the order is the header valid, the
header bits from bit 0 upwards, the data valid, the data bits from bit 0 upwards, then the header credit and the
data credit. The slots are numbered from 0 at the west end to 1,359 at the east end.

.. list-table:: Channel slots
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Channel
     - First slot
     - Header valid, header
     - Data valid, data
     - Header credit
     - Data credit
   * - port 0 M2S
     - 0
     - 0, 1 to 96
     - 97, 98 to 353
     - 354
     - 355
   * - port 0 S2M
     - 356
     - 356, 357 to 420
     - 421, 422 to 677
     - 678
     - 679
   * - port 1 M2S
     - 680
     - 680, 681 to 776
     - 777, 778 to 1,033
     - 1,034
     - 1,035
   * - port 1 S2M
     - 1,036
     - 1,036, 1,037 to 1,100
     - 1,101, 1,102 to 1,357
     - 1,358
     - 1,359

Header bit ``b`` is at the channel's first slot + 1 + ``b``. Data bit ``k`` is at the first slot + 98 + ``k`` on
M2S and + 66 + ``k`` on S2M. The field tables below give each field's slots from the channel's first slot.


M2S header
----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Bits
     - Field
     - Slots
     - Value
   * - 0
     - ``rwd``
     - 1
     - 1 for a write with data (MemWr), 0 for a request without data (MemRd)
   * - 4:1
     - ``mem_opcode``
     - 2 to 5
     - read or write opcode of the request's region (``PRIV_OPS`` or ``SHARED_OPS``)
   * - 7:5
     - ``snp_type``
     - 6 to 8
     - from the region's register
   * - 9:8
     - ``meta_field``
     - 9 to 10
     - from the region's register
   * - 11:10
     - ``meta_value``
     - 11 to 12
     - from the region's register
   * - 20:12
     - ``tag``
     - 13 to 21
     - ``{epoch[1:0], index[6:0]}``
   * - 23:21
     - ``host``
     - 22 to 24
     - issuing host, 0 to 7
   * - 27:24
     - ``ld_id``
     - 25 to 28
     - ``PRIV_OPS.ld_id`` of the host, also for shared requests
   * - 67:28
     - ``line``
     - 29 to 68
     - line address (byte address bits 45:6)
   * - 88:68
     - ``version``
     - 69 to 89
     - a write's own version, or a read's snapshot ``lo``
   * - 95:89
     - ``sequence``
     - 90 to 96
     - count of headers sent by the port, from 0 after a core reset, wrapping at 128

The tag index names one of the port's 128 tags. Its epoch advances each time the tag is released or times out.


Data beats
----------

A line is beat 0 then beat 1, each of 256 bits. Word ``k`` of a beat is bits ``64k+63:64k``. Write data on M2S and
read data on S2M have the same format.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Beat
     - Word 0
     - Word 1
     - Word 2
     - Word 3
   * - 0
     - ``word0``
     - ``mix_1``
     - ``mix_2``
     - ``mix_3``
   * - 1
     - ``mix_4``
     - ``mix_5``
     - ``mix_6``
     - ``mix_7``

``word0 = {writer[2:0], version[20:0], line[39:0]}``, so bits 63:61 hold the writer, bits 60:40 the version and bits
39:0 the line. For ``i`` = 1 to 7, with the 64-bit key in use:

* ``x_i = word0 ^ key ^ K_i``, where ``K_i = (i * 64'h9E3779B97F4A7C15) mod 2^64``
* ``mix_i = x_i ^ rotl(x_i, 13) ^ rotl(x_i, 37) ^ (rotl(x_i, 5) & rotl(x_i, 29))``
* ``rotl(x, n) = {x[63-n:0], x[63:64-n]}``

.. list-table:: Mix constants
   :header-rows: 1
   :widths: 10 30 10 30

   * - i
     - K_i
     - i
     - K_i
   * - 1
     - ``9E3779B97F4A7C15``
     - 5
     - ``1715609F7C746C69``
   * - 2
     - ``3C6EF372FE94F82A``
     - 6
     - ``B54CDA58FBBEE87E``
   * - 3
     - ``DAA66D2C7DDF743F``
     - 7
     - ``538454127B096493``
   * - 4
     - ``78DDE6E5FD29F054``
     - 
     - 


S2M header
----------

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 68

   * - Bits
     - Field
     - Slots
     - Check in the block
   * - 0
     - ``drs``
     - 1
     - 1 for a read data response with two beats, 0 for a write completion (NDR)
   * - 3:1
     - ``opcode``
     - 2 to 4
     - must be 0 (MemData for ``drs`` = 1, Cmp for ``drs`` = 0), else it fails the screen with code 7
   * - 5:4
     - ``meta_field``
     - 5 to 6
     - must equal the request's, else code 8
   * - 7:6
     - ``meta_value``
     - 7 to 8
     - must equal the request's, else code 8
   * - 16:8
     - ``tag``
     - 9 to 17
     - the index must be outstanding with this epoch, else code 6, and of the kind that ``drs`` names, else code 7
   * - 17
     - ``poison``
     - 18
     - must be 0, else code 5 for a read response and code 8 for a write completion
   * - 21:18
     - ``ld_id``
     - 19 to 22
     - must equal the request's, else code 8
   * - 23:22
     - ``dev_load``
     - 23 to 24
     - a value of 2 or 3 counts in ``DEVLOAD``
   * - 63:24
     - ``line``
     - 25 to 64
     - address echo, must equal the request's line, else code 8


Response checks
---------------

Every S2M header first meets the response screen. A header whose tag fails the screen (code 6 or 7) is dropped
before it reaches the tracker, the golden image or the conflict table, and its tag stays as it was. A dropped read
response's two beats are taken from the data lane and discarded. A header that passes the screen releases its tag
and is checked against the tag's record and, for a read, against the golden image as the specification's read
check states. A write completion that passes the screen updates the golden distance and releases its conflict-table
entry even when a field check fails or it is poisoned, because the tag identifies the write. It is then reported
with code 8 and not counted in ``WR_DONE``.

.. list-table:: Failure codes
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Case
   * - 1
     - data
     - a mix word differs from the one rebuilt from the returned first word
   * - 2
     - stale
     - the returned version lies outside ``[lo, hi]``
   * - 3
     - writer
     - the returned version equals ``hi`` and the writer differs from the golden writer
   * - 4
     - address
     - the line in the first word differs from the tag's line
   * - 5
     - poison
     - a read response with ``poison`` = 1
   * - 6
     - unknown tag
     - tag not outstanding, wrong epoch, or a duplicate response
   * - 7
     - kind
     - ``drs`` does not match the kind of the outstanding tag, or a non-zero opcode
   * - 8
     - field
     - ``meta_field``, ``meta_value``, ``ld_id`` or line echo differs from the request, or a poisoned write
       completion
   * - 9
     - time-out
     - the tag reached age 3 (see the specification, Time-out)

When several codes apply to one response, the lowest is reported. A read whose ``lo`` is 0 is unchecked and can
fail only with codes 6 to 8. Every failure increments the port's ``FAILURES`` counter. The first failure after a
core reset or a log clear is kept in the failure log.

A response that passes counts in ``WR_DONE``, ``RD_PASS`` or ``RD_UNCHECKED``. During the drain every response is
consumed and counted in ``DROPPED`` only, and nothing is checked or logged.


AXI4-Lite slave
---------------

The slave accepts the write address and write data independently or together and performs the write when it has
both. It performs one write and one read at a time. While a response waits to be taken it can accept one more
transfer of that kind, which it performs after the response has been taken. ``bresp`` and ``rresp`` are always OKAY. ``axi_wstrb`` is honoured per byte. A read of an unmapped address
returns 0, a write to one is ignored, and both complete normally. Register bits not listed read 0, and writes to
them are ignored. The protection bits of the last write performed are kept in ``STATUS[10:8]``, and a read of
``STATUS`` returns its own protection bits in ``STATUS[13:11]``.


Register map
------------

Registers are 32 bits at byte addresses. An address that is not a multiple of 4 is unmapped. RW registers read
back what was written. The last column says when a written value takes effect: at once (live), when a host's run
rises (start), at the next initialization (init), or when the next drain starts (drain).

.. list-table:: Global registers
   :header-rows: 1
   :widths: 9 16 7 14 46 8

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Applies
   * - 0x000
     - ``ID``
     - RO
     - 0x4D485801
     - identification
     - 
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000000
     - [0] ``run``
     - live
   * - 0x008
     - ``COMMAND``
     - WO
     - reads 0
     - [0] ``init``, [1] ``clear_counters``, [2] ``clear_log``, each issued by writing 1
     - live
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - see below
     - 
   * - 0x010
     - ``KEY_LO``
     - RW
     - 0x00000000
     - key[31:0]
     - init
   * - 0x014
     - ``KEY_HI``
     - RW
     - 0x00000000
     - key[63:32]
     - init
   * - 0x018
     - ``TIMEOUT``
     - RW
     - 0x00001000
     - [23:0] epoch length in core cycles, at most 698,965 (see the specification, Time-out), 0 acts as 1
     - live
   * - 0x01C
     - ``DRAIN``
     - RW
     - 0x00000400
     - [15:0] drain length in core cycles, read at the end of the golden initialization
     - drain
   * - 0x020
     - ``HOST_ENABLE``
     - RW
     - 0x000000FF
     - [7:0] one bit per host
     - live
   * - 0x024
     - ``SHARED_BASE_LO``
     - RW
     - 0x00080000
     - shared window base, line[31:0]
     - init
   * - 0x028
     - ``SHARED_BASE_HI``
     - RW
     - 0x00000000
     - [7:0] line[39:32]
     - init
   * - 0x02C
     - ``SHARED_CFG``
     - RW
     - 0x0C00000A
     - [3:0] size as log2 of lines (0 to 12), [27:16] golden index base
     - init

.. list-table:: STATUS (0x00C)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``running``
     - at least one host that has not finished its ``COUNT`` has its run condition: ``CONTROL.run``, its
       ``HOST_ENABLE`` bit, no initialization, drain, pending initialization or AXI reset, and a fresh key
   * - 1
     - ``init_busy``
     - golden initialization in progress
   * - 2
     - ``drain_busy``
     - drain in progress
   * - 3
     - ``key_stale``
     - the initialization in use did not consume a key write, so the hosts do not run. Set after every core
       reset.
   * - 4
     - ``ct_dead``
     - every conflict-table entry has failed, every shared write is skipped
   * - 5
     - ``init_pending``
     - an initialization command waits for ``run`` to clear and the tags to complete
   * - 6
     - ``fail_valid``
     - the failure log holds a failure (copy of ``FAIL_STATUS[0]``)
   * - 10:8
     - ``awprot``
     - protection of the last write
   * - 13:11
     - ``arprot``
     - protection of this read

Each host ``h`` (0 to 7) has a block of registers at 0x100 + 0x40 x ``h``.

.. list-table:: Host registers
   :header-rows: 1
   :widths: 9 14 7 16 46 8

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
     - Applies
   * - 0x00
     - ``PRIV_BASE_LO``
     - RW
     - ``h`` << 16
     - private window base, line[31:0]
     - init
   * - 0x04
     - ``PRIV_BASE_HI``
     - RW
     - 0x00000000
     - [7:0] line[39:32]
     - init
   * - 0x08
     - ``PRIV_CFG``
     - RW
     - (384 x ``h``) << 16 + 8
     - [3:0] size as log2 of lines (0 to 12), [27:16] golden index base
     - init
   * - 0x0C
     - ``STREAM``
     - RW
     - 0x00000810
     - [1:0] mode, [4] strict alternation, [12:8] write weight, [20:16] shared weight
     - live
   * - 0x10
     - ``COUNT``
     - RW
     - 0x00000000
     - requests to issue after run rises, 0 for no limit
     - start
   * - 0x14
     - ``SEED``
     - RW
     - 0x00000000
     - [15:0] LFSR seed
     - start
   * - 0x18
     - ``PRIV_OPS``
     - RW
     - 0x00000011
     - [3:0] read opcode, [7:4] write opcode, [10:8] ``snp_type``, [13:12] ``meta_field``, [15:14]
       ``meta_value``, [19:16] ``ld_id``
     - live
   * - 0x1C
     - ``SHARED_OPS``
     - RW
     - 0x00000011
     - [3:0] read opcode, [7:4] write opcode, [10:8] ``snp_type``, [13:12] ``meta_field``, [15:14]
       ``meta_value``
     - live
   * - 0x20
     - ``STRIDE``
     - RW
     - 0x00000001
     - [11:0] stride in lines
     - live

Port ``p`` (0 or 1) has read-only counters at 0x400 + 0x40 x ``p``. ``CYCLES`` at 0x480 counts every core cycle.
All counters are 32 bits, wrap at 2\ :sup:`32`, and are cleared by a core reset and by ``COMMAND.clear_counters``.

.. list-table:: Port counters
   :header-rows: 1
   :widths: 9 18 73

   * - Offset
     - Name
     - Counts
   * - 0x00
     - ``WR_ISSUED``
     - write headers sent
   * - 0x04
     - ``RD_ISSUED``
     - read headers sent
   * - 0x08
     - ``WR_DONE``
     - write completions that passed every check
   * - 0x0C
     - ``RD_PASS``
     - read responses that passed the read check
   * - 0x10
     - ``RD_UNCHECKED``
     - read responses with ``lo`` = 0 and no protocol failure
   * - 0x14
     - ``FAILURES``
     - failures of any code
   * - 0x18
     - ``RETRIES``
     - shared writes sent back to their host for a retry
   * - 0x1C
     - ``SKIPS``
     - shared writes skipped because their line or the whole table has failed
   * - 0x20
     - ``TABLE_FULL``
     - cycles in which a shared write found no free entry
   * - 0x24
     - ``DEVLOAD``
     - S2M headers outside the drain with ``dev_load`` of 2 or 3, whether or not they pass the screen
   * - 0x28
     - ``DROPPED``
     - responses discarded during the drain

The failure log holds the first failure after a core reset or a ``COMMAND.clear_log``, which sets every field to 0.

.. list-table:: Failure log
   :header-rows: 1
   :widths: 9 16 75

   * - Address
     - Name
     - Fields
   * - 0x500
     - ``FAIL_STATUS``
     - [0] valid, [4:1] code, [5] port, [8:6] host, [15:9] tag index
   * - 0x504
     - ``FAIL_LINE_LO``
     - line[31:0]
   * - 0x508
     - ``FAIL_LINE_HI``
     - [7:0] line[39:32]
   * - 0x50C
     - ``FAIL_SEEN``
     - [20:0] returned version ``v``
   * - 0x510
     - ``FAIL_LO``
     - [20:0] ``lo``
   * - 0x514
     - ``FAIL_HI``
     - [20:0] ``hi``

Host and line come from the tag's record. For codes 6 and 7, which have no record, the line is the header's echo
and the host is not specified. ``FAIL_SEEN``, ``FAIL_LO`` and ``FAIL_HI`` hold their values for codes 1 to 5 and
are not specified for the other codes.


Host streams
------------

A host runs while its run condition holds (see ``STATUS.running``). On each rising edge of its run condition it
starts its stream again. Its four offsets (private write, private read, shared write, shared read) are set to 0,
its two LFSRs are loaded and its request count is cleared. It issues at most one request per cycle.

* Write or read. With strict alternation the host issues a write first and then alternates. Otherwise it writes
  when bits 3:0 of the mix LFSR are below the write weight, so a weight of 16 or more always writes and 0 never
  does.
* Shared or private. A request goes to the shared window when bits 7:4 of the mix LFSR are below the shared weight
  (0 never).
* Offset. In sequential mode (0) the offset of the chosen kind and region steps by 1, and in strided mode (1) by
  ``STRIDE``. In LFSR mode (2 or 3) the offset is the address LFSR masked to the window size.
* Address. ``line = base + offset`` (40 bits) and ``index = index base + offset`` (mod 4,096), where offsets wrap
  modulo 2\ :sup:`size`. Sizes above 12 act as 12.

Both LFSRs are 16-bit Galois LFSRs with the polynomial x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` + x\ :sup:`11` + 1,
stepped as ``s = (s >> 1) ^ (s[0] ? 16'hB400 : 16'h0)``. The address LFSR starts at ``SEED`` and the mix LFSR at
``SEED ^ 16'hACE1``, and a start value of 0 is replaced by 1. A request uses the current offset and LFSR values,
which then step once: the mix LFSR for every request, the address LFSR only for a request in LFSR mode, and the
offset of the request's kind and region only in sequential or strided mode. A request returned for a retry is
presented again unchanged, and nothing steps.

The host counts a private request or a read when it is picked, and a shared write when it is accepted or
skipped. After ``COUNT`` requests it stops until its run condition rises again. After a shared write the host
presents nothing new until that write's result has come back, two cycles after its pick.

Software must keep the golden index ranges of all windows apart, and the line ranges of all windows apart. Overlap
is not detected, and a line tracked by two golden entries fails reads.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both ports write one shared line in the same P1 cycle
     - The port holding the tie priority is accepted and the other retries, unless the table holds the line or is
       full. The priority starts at port 0 and passes to the other port after each cycle in which it decided an
       acceptance.
   * - both ports insert different lines and one entry is free
     - The port holding the tie priority gets the entry, and the other retries and counts a full cycle. The
       priority then passes to the other port.
   * - a shared write waits on a line that another host's write holds
     - At the release the line goes to the waiting host that comes first after the last writer in host order
       (0 to 7, then 0), unless that host has stopped running. After a write's first retry, at most seven writes
       of other hosts to the line are accepted before it, and one when two hosts contend.
   * - a shared write compares in the cycle its line's entry is released
     - It retries, and the retry claims nothing.
   * - a read and a write to one line in flight together
     - The read passes with any version in ``[lo, hi]``. Whether the device returns the old or the new data is
       free.
   * - two hosts of one port present in one cycle
     - Round robin. Which host goes first after a reset is free.
   * - a write and a read wait at one link port
     - They alternate. Which goes first is free.
   * - two lookups on one bank in one cycle
     - Round robin over the eight lanes, and the loser waits. Each lookup sees the effect of every lookup that the
       bank served before it.
   * - failures on both ports in one cycle
     - Port 0's is logged if the log is empty. Both are counted.
   * - a failure in the cycle the log clear takes effect
     - It is logged and counted.
   * - a counter event in the cycle the counter clear takes effect
     - It is not counted.
   * - one ``COMMAND`` write that issues both clears
     - A failure is either logged and counted or neither.
   * - a response and the time-out of its tag
     - A response that reaches the screen before the time-out is processed completes normally. Otherwise the tag
       times out (code 9) and the response is an unknown tag (code 6). A time-out waits for a cycle in which the
       port's screen holds no response, so a saturated S2M header lane delays it.
   * - a second response with the same tag
     - the first completes, the second is an unknown tag (code 6)
   * - the S2M beats of a screened-out read response
     - taken in order and discarded
   * - an AXI read and write to one register in the same cycle
     - the read returns the old value
   * - a ``COMMAND`` write during a core reset or an initialization
     - completes on AXI and is ignored
   * - a ``COMMAND`` write during an AXI reset
     - not accepted until the reset ends
   * - ``COMMAND.init`` while ``run`` is set or tags are outstanding
     - held pending (``STATUS.init_pending``), then carried out
   * - a ``KEY_LO`` or ``KEY_HI`` write during an initialization
     - takes effect at the next initialization, whose flag it sets
   * - a core reset
     - clears the key-written flag and leaves the key stale, so the run needs a key write and ``COMMAND.init``
   * - an AXI reset
     - clears the key-written flag, so an earlier key write does not count for the next initialization. The
       initialization in use keeps its key.
   * - a window, size or index base write under traffic
     - takes effect at the next initialization
   * - a ``STREAM``, ``STRIDE`` or ``*_OPS`` write while the host runs
     - Each field applies from one of the next requests, not necessarily the same one, since the write/read and
       shared decisions are planned one request ahead of the offset. Which one is free.
