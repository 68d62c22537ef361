====================
Colugo-FIB Interface
====================

The block is seen through two lookup lanes, an AXI4-Lite slave for table updates, and its clock, reset and test ports.
Each lookup lane takes requests under credits and returns responses without back-pressure, out of order, on either
response lane. The AXI slave gives software the update engine's commands and the block's error counters. Everything in
this document is observed at the ports of ``colugo_fib`` or, for the partition, at the ports of ``fib_bank``. The
tables, the pipeline and the engine's sequences are described in the Colugo-FIB Specification.

Top-level ports
===============

All ports are synchronous to ``clk`` except the AXI ports, which are synchronous to ``axi_clk``, and the asynchronous
pins named as such. N is 0 or 1.

.. list-table:: Ports of ``colugo_fib``
   :header-rows: 1
   :widths: 26 6 8 8 52

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous at the pin
   * - ``axi_clk_phase``
     - out
     - 1
     - south
     - high during the ``clk`` cycle that ends at each rising edge of ``axi_clk``
   * - ``reqN_valid``
     - in
     - 1
     - west
     - one lookup request in this cycle
   * - ``reqN_dst``
     - in
     - 128
     - west
     - destination address, prefix in [127:64], IID in [63:0]
   * - ``reqN_vrf``
     - in
     - 12
     - west
     - VRF
   * - ``reqN_tag``
     - in
     - 8
     - west
     - tag, returned with the response and not interpreted
   * - ``reqN_credit``
     - out
     - 1
     - west
     - a one-cycle pulse returns one credit of lane N
   * - ``rspN_valid``
     - out
     - 1
     - west
     - one response in this cycle, no back-pressure
   * - ``rspN_tag``
     - out
     - 8
     - west
     - tag of the answered request
   * - ``rspN_hit``
     - out
     - 1
     - west
     - the host was found
   * - ``rspN_nexthop``
     - out
     - 18
     - west
     - next hop, 0 when ``rspN_hit`` is 0
   * - ``s_axi_aresetn``
     - in
     - 1
     - south
     - AXI reset, active low, asynchronous at the pin
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - south
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - south
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - south
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - south
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - south
     - read data channel
   * - ``scan_clk``
     - in
     - 1
     - south
     - shift clock, 10 ns, asynchronous to ``clk``
   * - ``test_mode``
     - in
     - 1
     - south
     - puts ``scan_clk`` on the core tree and holds the divider's gate open
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - chain outputs

The AXI port has no AWPROT or ARPROT. ``scan_out`` is defined in shift mode only. In functional mode it follows the last
flop of its chain, so it toggles and its value carries no meaning (in the RTL it is tied to 0, since the chains are
stitched in the layout).

Lookups
=======

Requests and credits
--------------------

A request is one cycle with ``reqN_valid`` high, and the block samples it on the rising edge of ``clk`` that ends that
cycle. Each lane holds 8 credits after reset and spends one for every request. Every pulse on ``reqN_credit`` returns
one credit, which the sender may spend from the cycle after the pulse. A lane may send a request in every cycle in which
it holds a credit. The block returns a credit when the request leaves the lane's input queue, not when it is answered.

A sender that follows its credits never loses a request. A request sent without a credit is kept when the lane's
credit pulses before it, counted from the core reset, outnumber the requests admitted before it, and may be dropped
otherwise. A dropped request gets no response and returns no credit, and it sets bit N of LOOKUP_ERROR. Every request
is either answered or dropped and flagged.

Responses
---------

A response is one cycle with ``rspN_valid`` high, and the receiver must take it in that cycle. A response can appear on
either response lane, whatever lane the request came in on, and responses come out of order, so the tag identifies the
request. The block does not check tags, so the sender must keep the tags of its outstanding lookups distinct if it needs
to tell them apart. When only one response leaves in a cycle it is on lane 0, so ``rsp1_valid`` is never high without
``rsp0_valid``. ``rspN_tag``, ``rspN_hit`` and ``rspN_nexthop`` have no meaning while ``rspN_valid`` is low.

Without contention, a request whose ``reqN_valid`` is high in cycle t is answered in cycle t + 23 at most, as given in
the Colugo-FIB Specification, section Lookup pipeline, and the limit is 24.

Outcome of a lookup
-------------------

For a request with destination ``dst`` and VRF ``vrf``, prefix is ``dst[127:64]`` and iid is ``dst[63:0]``.

#. The prefix hash of {vrf, prefix} gives bank b, row0 and row1. Way w of bank b (SRAM w at row w) matches when its
   word is not uncorrectable and its entry, corrected if need be, is valid and holds vrf and prefix.
#. Without a matching way the response has hit 0 and next hop 0. Otherwise the lowest matching way w gives the prefix
   ID pid = {b, w, row w}.
#. The host hash of {pid, iid} gives bank c, row a and row b. Slot k of bank c (SRAM 2 + k, at row a for slots 0 and 1
   and at row b for slots 2 and 3) matches when its word is not uncorrectable and its entry, corrected if need be, is
   valid and holds pid and iid.
#. The response has hit 1 and the next hop of the lowest matching slot, or hit 0 and next hop 0 when no slot matches.

The reference count and the reserved bits take no part in a lookup. Each read counts in the ECC registers as described
under ECC counters.

AXI4-Lite slave
===============

Protocol
--------

The slave follows AXI4-Lite with a 16-bit byte address and 32-bit data. It takes one write and one read at a time. It
may accept the write address and the write data in the same cycle or in different cycles, in either order, and answers
the write after it has both. A write and a read are served independently, and one that is accepted in the same
``axi_clk`` cycle as the other is served as described under Concurrent requests. Responses are OKAY (``2'b00``) or
SLVERR (``2'b10``). An address that is not in the register map is answered with SLVERR, and a read of it returns 0.
Address bits [1:0] are ignored. Bytes whose ``s_axi_wstrb`` bit is 0 are not written. Bits that a register does not
define read as 0 and ignore writes. A write to a read-only register is ignored and answered with OKAY.

The AXI ports are sampled and driven on the rising edges of ``axi_clk``, which rises at the end of every ``clk`` cycle
in which ``axi_clk_phase`` is high. The master must change its inputs only after such an edge.

Register map
------------

All registers reset to 0 when the AXI domain is reset, except the fields of STATUS that live in the core domain and the
constant INFO.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 20 12 58

   * - address
     - name
     - access
     - fields
   * - 0x00
     - COMMAND
     - R, W
     - [3:0] opcode. A write starts the command. A read returns the opcode of the last accepted command.
   * - 0x04
     - STATUS
     - R
     - [0] busy, [1] core_reset, [2] interrupted, [7:4] result code, [11:8] opcode of the last finished or interrupted
       command, [23:16] seq
   * - 0x08
     - RESULT
     - R
     - PREFIX_INSERT: pid in [11:0]. HOST_INSERT: {bank [13:11], slot [10:8], row [7:0]} where the host was placed or
       rewritten.
   * - 0x0C
     - ERROR_LOCATION
     - R
     - {bank [13:11], sram [10:8], row [7:0]} of the uncorrectable word that ended the last command with UNCORRECTABLE
   * - 0x10
     - KEY_VRF
     - RW
     - [11:0] vrf
   * - 0x14
     - KEY_PREFIX_LOW
     - RW
     - prefix [31:0]
   * - 0x18
     - KEY_PREFIX_HIGH
     - RW
     - prefix [63:32]
   * - 0x1C
     - KEY_IID_LOW
     - RW
     - iid [31:0]
   * - 0x20
     - KEY_IID_HIGH
     - RW
     - iid [63:32]
   * - 0x24
     - NEXTHOP
     - RW
     - [17:0] next hop
   * - 0x28
     - LOCATION
     - RW
     - {bank [13:11], sram [10:8], row [7:0]} for READ, RAW_READ and RAW_WRITE
   * - 0x30 to 0x3C
     - DATA0 to DATA3
     - RW
     - one 128-bit word, DATA0 holding bits [31:0] and DATA3 bits [127:96]. Written by software for RAW_WRITE and loaded
       by READ and RAW_READ.
   * - 0x40
     - READ_FLAGS
     - R
     - [0] ce, [1] ue of the word read by the last READ or RAW_READ
   * - 0x44
     - ECC_CORRECTED
     - R, W clears
     - [15:0] bank-cycles in which a probe read corrected a word, saturating at 65,535
   * - 0x48
     - ECC_UNCORRECTABLE
     - R, W clears
     - [15:0] bank-cycles in which a probe read found an uncorrectable word, saturating at 65,535
   * - 0x4C
     - ECC_LOCATION
     - R
     - {bank [13:11], sram [10:8], row [7:0]} of the last uncorrectable word found by a probe
   * - 0x50
     - LOOKUP_ERROR
     - R, W1C
     - [0] lane 0 dropped a request, [1] lane 1 dropped a request
   * - 0x54
     - INFO
     - R
     - [3:0] ``PROBE_DEPTH``, [7:4] ``RETURN_DEPTH``, [15:8] number of banks (8)

Addresses 0x2C and 0x58 to 0xFFFC are not mapped.

STATUS
  busy is 1 from the acceptance of a command until its results are in the registers. core_reset is 1 while the core
  domain is in reset. Both live in the core domain, as does seq, the number of accepted commands modulo 256, which a
  core reset sets to 0. interrupted is set when a core reset catches the engine busy, and the opcode field then holds
  the interrupted command's opcode while the result code keeps its previous value. The next accepted command clears
  interrupted.

ECC counters
  In each cycle ECC_CORRECTED adds the number of banks whose probe reads corrected at least one word in that cycle, and
  ECC_UNCORRECTABLE the number of banks whose probe reads found at least one uncorrectable word. A prefix probe and a
  host probe in one bank in one cycle count once. Engine reads are not counted. ECC_LOCATION takes the location of every
  uncorrectable word that a probe finds, choosing the lowest-numbered bank and within it the lowest-numbered SRAM when
  several are found in one cycle. A write of any value to a counter clears it, whatever the strobes. A probe's event is
  counted by the cycle in which its lookup is answered. A clear removes the events of every lookup answered up to the
  cycle in which the clear's write response rises, and every lookup sent after that cycle is counted. A lookup in
  flight across it may or may not count.

LOOKUP_ERROR
  A bit is set by a drop on its lane and cleared by writing 1 to it with ``s_axi_wstrb[0]`` set. A drop in the cycle of
  the clear leaves the bit set.

Core reset alone keeps ECC_CORRECTED, ECC_UNCORRECTABLE, ECC_LOCATION and LOOKUP_ERROR. Events that happen while the AXI
domain is in reset are not recorded.

Commands
--------

Software writes the arguments, then writes the opcode to COMMAND. A COMMAND write is refused with SLVERR, and nothing
starts or changes, when the engine is busy, when the core domain is in reset, or when the opcode is not one of those
below. A COMMAND write with ``s_axi_wstrb[0]`` at 0 is answered with OKAY and starts nothing. An accepted command has
already counted in seq when its write response is given. The arguments are latched when the command starts, so the
argument registers may be written again while it runs.

.. list-table:: Commands
   :header-rows: 1
   :widths: 8 18 24 24 26

   * - opcode
     - command
     - arguments
     - result codes
     - registers loaded
   * - 1
     - PREFIX_INSERT
     - KEY_VRF, KEY_PREFIX
     - OK, FULL, UNCORRECTABLE
     - RESULT on OK
   * - 2
     - PREFIX_DELETE
     - KEY_VRF, KEY_PREFIX
     - OK, NOT_FOUND, IN_USE, UNCORRECTABLE
     -
   * - 3
     - HOST_INSERT
     - KEY_VRF, KEY_PREFIX, KEY_IID, NEXTHOP
     - OK, FULL, COUNT_LIMIT, NO_PREFIX, UNCORRECTABLE
     - RESULT on OK
   * - 4
     - HOST_DELETE
     - KEY_VRF, KEY_PREFIX, KEY_IID
     - OK, NOT_FOUND, NO_PREFIX, UNCORRECTABLE
     -
   * - 5
     - NEXTHOP_UPDATE
     - KEY_VRF, KEY_PREFIX, KEY_IID, NEXTHOP
     - OK, NOT_FOUND, NO_PREFIX, UNCORRECTABLE
     -
   * - 6
     - READ
     - LOCATION
     - OK
     - DATA0 to DATA3 (corrected codeword), READ_FLAGS
   * - 7
     - RAW_READ
     - LOCATION
     - OK
     - DATA0 to DATA3 (word as stored), READ_FLAGS
   * - 8
     - RAW_WRITE
     - LOCATION, DATA0 to DATA3
     - OK
     -
   * - 9
     - CLEAR_TABLE
     -
     - OK
     -

Every command that ends with UNCORRECTABLE loads ERROR_LOCATION. A command leaves every register that it does not load
unchanged. When the engine finishes, it writes the result code, the opcode and the registers it loads before it clears
busy. A STATUS read that shows busy 0 and a seq that counts the command therefore shows the command's own result code
and opcode, and a later read of the loaded registers returns its results. The results of a command that finishes while
the AXI domain is in reset are lost, and so is the AXI side's record of a command interrupted while the AXI domain is in
reset.

A command ends within the times below, counted in ``clk`` cycles from the edge at which its write response rises to the
edge at which STATUS.busy falls. PREFIX_DELETE, CLEAR_TABLE and a RAW_WRITE to a prefix way then also wait until every
lookup admitted before their last write has been answered. This drain takes at most 23 cycles when the lookups meet no
contention and up to about 500 cycles under the most skewed load, an estimate rather than a bound, as the Colugo-FIB
Specification derives in section Update engine.

.. list-table:: Longest command times
   :header-rows: 1
   :widths: 50 50

   * - command
     - ``clk`` cycles
   * - READ, RAW_READ, RAW_WRITE to sram 2 to 7
     - 14
   * - RAW_WRITE to a prefix way (sram 0 or 1)
     - 18 and the drain
   * - PREFIX_INSERT
     - 40
   * - PREFIX_DELETE
     - 44 and the drain
   * - NEXTHOP_UPDATE
     - 128
   * - HOST_DELETE
     - 140
   * - HOST_INSERT
     - 52,878 (49.9 us), and up to 52,672 when a path search ends FULL
   * - CLEAR_TABLE
     - 3,080 and the drain

In LOCATION, sram values 6 and 7 address no SRAM. RAW_WRITE then writes nothing, READ and RAW_READ load 0 into DATA0 to
DATA3 and READ_FLAGS, and the command ends with OK. A READ returns the codeword with a single error corrected, check
bits included, and an uncorrectable word as it is.

.. list-table:: Result codes
   :header-rows: 1
   :widths: 8 18 74

   * - code
     - name
     - meaning
   * - 0
     - OK
     - The command did what was asked. An insert of a key that is present rewrites it and ends with OK.
   * - 1
     - NOT_FOUND
     - The prefix (PREFIX_DELETE) or the host (HOST_DELETE, NEXTHOP_UPDATE) is not in the table.
   * - 2
     - FULL
     - PREFIX_INSERT found both ways taken, or HOST_INSERT found no free slot and no cuckoo path of at most 8 moves.
   * - 3
     - IN_USE
     - PREFIX_DELETE found a reference count other than 0.
   * - 4
     - COUNT_LIMIT
     - HOST_INSERT of a new host found the prefix's count at 65,535.
   * - 5
     - NO_PREFIX
     - A host command found no prefix entry for {vrf, prefix}.
   * - 6
     - UNCORRECTABLE
     - The command read an uncorrectable word and wrote nothing. ERROR_LOCATION holds the word's location. When one step
       reads several words (both prefix ways, the four slots, or one bucket of the path search), it is the
       lowest-numbered SRAM among those that failed.

Only the result code tells success from refusal. A refused command (any code but OK) has changed no table entry, with
the single exception described in the Colugo-FIB Specification, section Free slots and the cuckoo path.

Partition ports
===============

``fib_bank`` is internal to the block and is specified for its verification in place (instances ``u_bank0`` to
``u_bank7``). All its ports lie on its south edge. Every input goes straight into a register and every output comes
straight from one. The widths are those of ``fib_pkg``.

.. list-table:: Ports of ``fib_bank``
   :header-rows: 1
   :widths: 36 8 16 40

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core tree clock
   * - ``rst_n``
     - in
     - 1
     - reset, synchronous, active low, from the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls, unread in the RTL
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains, ``scan_out`` tied to 0 in the RTL
   * - ``pfx_req0_valid``, ``pfx_req0_data``
     - in
     - 1, 165 (``PFX_REQ_W``)
     - prefix probe of lane 0 (``pfx_req_t``)
   * - ``pfx_req1_valid``, ``pfx_req1_data``
     - in
     - 1, 165
     - prefix probe of lane 1
   * - ``host_req0_valid``, ``host_req0_data``
     - in
     - 1, 101 (``HOST_REQ_W``)
     - host probe of lane 0 (``host_req_t``)
   * - ``host_req1_valid``, ``host_req1_data``
     - in
     - 1, 101
     - host probe of lane 1
   * - ``upd_req_valid``, ``upd_req_data``
     - in
     - 1, 142 (``UPD_REQ_W``)
     - engine access (``upd_req_t``)
   * - ``pfx_rsp_credit``, ``host_rsp_credit``, ``upd_rsp_credit``
     - in
     - 1 each
     - the top freed one return slot of that class
   * - ``pfx_req0_credit``, ``pfx_req1_credit``, ``host_req0_credit``, ``host_req1_credit``, ``upd_req_credit``
     - out
     - 1 each
     - the bank removed one entry from that queue
   * - ``pfx_rsp_valid``, ``pfx_rsp_data``
     - out
     - 1, 83 (``PFX_RSP_W``)
     - prefix result (``pfx_rsp_t``)
   * - ``host_rsp_valid``, ``host_rsp_data``
     - out
     - 1, 28 (``HOST_RSP_W``)
     - host result (``host_rsp_t``)
   * - ``upd_rsp_valid``, ``upd_rsp_data``
     - out
     - 1, 130 (``UPD_RSP_W``)
     - engine response (``upd_rsp_t``)
   * - ``ecc_ce``
     - out
     - 1
     - a probe read in this cycle corrected a word
   * - ``ecc_ue``
     - out
     - 1
     - a probe read in this cycle found an uncorrectable word
   * - ``ecc_ue_loc``
     - out
     - 11 (``ECC_LOC_W``)
     - {sram [10:8], row [7:0]} of the lowest-numbered SRAM with an uncorrectable word in that read

.. list-table:: Partition bus fields
   :header-rows: 1
   :widths: 16 84

   * - bus
     - fields, most significant first
   * - ``pfx_req_t``
     - epoch [164], tag [163:156], iid [155:92], row1 [91:84], row0 [83:76], prefix [75:12], vrf [11:0]
   * - ``host_req_t``
     - epoch [100], tag [99:92], rowb [91:84], rowa [83:76], iid [75:12], pid [11:0]
   * - ``upd_req_t``
     - data [141:14], row [13:6], sram [5:3], op [2:0]
   * - ``pfx_rsp_t``
     - epoch [82], tag [81:74], iid [73:10], row [9:2], way [1], hit [0]
   * - ``host_rsp_t``
     - epoch [27], tag [26:19], nexthop [18:1], hit [0]
   * - ``upd_rsp_t``
     - ue [129], ce [128], word [127:0]

The bank holds four probe queues of ``PROBE_DEPTH`` entries (pfx0, pfx1, host0, host1) and a one-entry update buffer.
The top may send to a queue only while it holds a credit for it, starting from ``PROBE_DEPTH`` credits per probe queue
and 1 for the update buffer after reset. The bank holds the return credits, starting from ``RETURN_DEPTH`` for prefix
results and for host results and from 1 for update responses. It issues a probe only with a return credit of its class
and takes the credit when it issues the SRAM read.

In each cycle, when the update buffer is full and its return credit is held, the access takes the bank's SRAMs and every
probe waits one cycle. Otherwise one of pfx0 and pfx1 and one of host0 and host1 are served, each in round-robin order.
When both queues of a class hold a probe, the lane that was not served last goes first, also after idle cycles, and
the first such tie after a reset goes to lane 0.
Without contention a probe whose valid is at the bank's port in cycle t gives its result at the output ports in cycle
t + 5. An access gives its response in cycle t + 6, because it passes the update buffer's register first. A prefix
result carries hit, the way and the row of the matching way (row 0 on a miss), and the request's iid, tag and epoch. A
host result carries hit, the next hop (0 on a miss), tag and epoch. The bank does not know its own number. Every access
gets exactly one response, in order, as given in the Colugo-FIB Specification, section Update engine. An
``upd_req_t.sram`` of 6 or 7 selects no SRAM.

While ``rst_n`` is low the bank drops its queues, keeps its SRAM contents with the chip enables low, and drives no valid
and no credit pulse.

Concurrent requests
===================

A lookup's prefix read and its host read each see the table as it stands in that bank's SRAM at that read. An engine
write in a bank takes the SRAM cycle before any probe waiting in that bank. Every intermediate state of a command is a
table that lookups answer correctly. The outcomes below follow from these rules, and in each case the answer depends
only on when the reads fall.

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - lookup of a host that HOST_INSERT places
     - hit 0, or hit 1 with the new next hop
   * - lookup of a host that HOST_INSERT rewrites
     - the old or the new next hop
   * - lookup of a host that a cuckoo move displaces
     - hit 1 with its next hop, since it is present in at least one slot of its buckets at every instant
   * - lookup of a host that HOST_DELETE removes
     - hit 1 with its next hop, or hit 0
   * - lookup of a host whose next hop NEXTHOP_UPDATE changes
     - the old or the new next hop, never a third value, also when the host was duplicated by an interrupted move
   * - lookup of a prefix that PREFIX_INSERT adds
     - hit 0, since the new prefix has no hosts
   * - lookup of a prefix that PREFIX_DELETE removes
     - hit 0, since a prefix with a count of 0 has no hosts
   * - lookup in flight when a freed pid is given to a new prefix
     - the lookup never returns the new prefix's next hop. PREFIX_DELETE, CLEAR_TABLE and a RAW_WRITE to a prefix way
       free pids, and each ends only after every lookup admitted before its last write has answered. One command runs
       at a time.
   * - lookup of a location that RAW_WRITE changes
     - the word before or after the write, decoded as any other word
   * - lookup during a RAW_WRITE to a prefix way (sram 0 or 1)
     - the answer of the table before or after the write. The command ends only after every lookup admitted before the
       write has answered, so none of them meets a host placed later under the pid that the write freed.
   * - lookup during CLEAR_TABLE
     - the answer of the table before the command, or hit 0. The command ends only after every lookup admitted before
       its last row was cleared has answered. Lookups before the first CLEAR_TABLE after power-up or after test mode
       return undefined answers and may count ECC events.
   * - two lookups of one key
     - the same answer unless a write falls between their reads. Their responses may come in either order and on
       either lane.
   * - AXI read and write of one register accepted in the same ``axi_clk`` cycle
     - both are served, and the read returns the value before the write. This also holds for the effect of the write on
       other registers (a STATUS read beside a COMMAND write, a counter read beside its clear).
   * - COMMAND write while busy
     - SLVERR. The running command and the registers are unchanged.
   * - COMMAND write while the core domain is in reset
     - SLVERR, and nothing starts
   * - request without a credit
     - as under Requests and credits
   * - ECC event or drop in the cycle of a clear
     - as under ECC counters and LOOKUP_ERROR

Resets at the ports
===================

Each reset pin is synchronized by two flops in its own domain, so its assertion and its release both take effect a
fixed number of edges after the pin changes. Below, edge 0 is the first rising edge of ``clk`` (or of ``axi_clk``) at
which the pin has its new level. In hardware the synchronizer may take one edge more when the pin changes close to an
edge. In functional mode ``axi_clk`` runs whenever ``clk`` runs, through a reset of either domain or of both, and
``axi_clk_phase`` keeps toggling.

Core reset alone
  From edge 2 after ``rst_n`` falls, ``reqN_valid`` is ignored without a drop being flagged, ``reqN_credit`` and
  ``rspN_valid`` are low, and every lookup in flight is lost. The sender, reset by the same ``rst_n``, forgets its
  outstanding tags and sets its credits to 0. The engine stops any running command. From edge 6 on, STATUS shows
  interrupted with the opcode of a command that was running. From edge 0 after ``rst_n`` falls up to the edge before
  it rises, a STATUS read shows core_reset and a COMMAND write gets SLVERR, counting the edge that accepts the read, or
  the later of the write's address and data. The AXI slave keeps answering.

  After ``rst_n`` rises, requests are sampled from edge 2, and the eight credits of each lane are pulsed on
  ``reqN_credit`` in the cycles after edges 5 to 12, one per cycle. A sender sends its first request in the cycle after
  the first pulse at the earliest, and it is accepted. From edge 0 after the rise, COMMAND writes are accepted when the
  engine is idle. The table is as the engine last wrote it.

AXI reset alone
  From edge 2 of ``axi_clk`` after ``s_axi_aresetn`` falls, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
  are low, no response is given, and a transfer in progress is abandoned. A COMMAND write whose response the reset
  cuts may or may not have started its command, and seq tells which. The AXI registers clear. A running command
  completes and STATUS.busy and seq stay readable. Lookups are not affected. After ``s_axi_aresetn`` rises, the ready
  signals stay low up to edge 1 of ``axi_clk``, and a transfer whose valid is held from edge 0 is accepted no later than
  edge 4 and answered as in any other cycle.

Both resets
  Each domain takes its own reset as when it is reset alone, the AXI domain from edge 2 of ``axi_clk`` after
  ``s_axi_aresetn`` falls and the core domain from edge 2 of ``clk`` after ``rst_n`` falls. No transfer accepted
  before the AXI reset is answered after it. The AXI domain leaves reset on its own release, with the edges counted as
  for an AXI reset alone, before or after the core domain. While the core domain is still in reset, a COMMAND write
  gets SLVERR and STATUS shows core_reset.

``rst_n`` must be held low for at least 4 ``clk`` cycles, and ``s_axi_aresetn`` for at least 4 ``axi_clk`` cycles. At
power-up both must be held low together for at least 8 ``clk`` cycles with ``clk`` running.
