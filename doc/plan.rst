========================
Colugo-FIB Specification
========================

Design
======

Colugo-FIB is the IPv6 host table of a switch pipeline. It accepts two lookups per core cycle, each a 128-bit
destination address with a 12-bit VRF and an 8-bit tag, and answers each with its tag, a hit bit and an 18-bit next
hop, out of order. The destination is split into a 64-bit prefix and a 64-bit interface identifier (IID). A two-way
hashed table of {VRF, prefix} yields a 12-bit prefix ID, and a cuckoo table keyed by the prefix ID and the IID yields
the next hop. The block is built in ASAP7 for a 943 ps core clock as a top level (``colugo_fib``) over eight copies of
one hardened partition (``fib_bank``, instances ``u_bank0`` to ``u_bank7``). Each partition is one bank with six
256 x 128 SRAMs (``fakeram_256x128``), its probe queues, SEC-DED correction and compares. The top holds the hashes, the
request and return crossbars along a central spine, the two concentrators, and an update engine behind a 32-bit
AXI4-Lite slave. Ports, registers and commands are defined in the Colugo-FIB Interface.

Tables
======

Prefix table
------------

Every bank holds 512 prefix entries in two SRAMs, way 0 and way 1, and the block holds 4,096. The prefix hash of
{vrf, prefix} gives ``h[18:0]``, where ``h[2:0]`` selects the bank, ``h[10:3]`` the row of way 0 (row0) and ``h[18:11]``
the row of way 1 (row1). A prefix is stored in one of these two entries, and its prefix ID (pid) is the location
{bank[2:0], way, row[7:0]}. Prefix entries never move, because the pid is their location. The prefix table therefore
refuses an insert as soon as both ways of its set are taken.

Host table
----------

Every bank holds 1,024 host entries in four SRAMs, and the block holds 8,192. The host hash of {pid, iid} gives the bank
in ``h[2:0]``, row a in ``h[10:3]`` and row b in ``h[18:11]``. Host slot k (0 to 3) is SRAM 2 + k. Bucket A is slots 0
and 1 at row a, and bucket B is slots 2 and 3 at row b. Both buckets of a key lie in one bank, and a host probe reads
all four slots in one cycle, so it sees every slot that can hold its key. An entry moves only between its own two
buckets.

.. list-table:: SRAMs of a bank
   :header-rows: 1

   * - SRAM index
     - contents
     - row from the hash
   * - 0
     - prefix way 0
     - row0
   * - 1
     - prefix way 1
     - row1
   * - 2, 3
     - host slots 0 and 1 (bucket A)
     - row a
   * - 4, 5
     - host slots 2 and 3 (bucket B)
     - row b

Hashes
------

Both hashes are H3 functions. Output bit j is the XOR of the key bits selected by row j of a fixed 19 x 76 bit matrix.
The key is {vrf, prefix} or {pid, iid}, with prefix or IID bit i as key bit i and VRF or pid bit j as key bit 64 + j.
The two matrices are constants of the RTL package ``fib_hash_pkg`` (functions ``prefix_hash`` and ``host_hash``), which
the script model/gen_hash.py writes from its fixed seed 0x0C0F1B. The reference model computes the hashes with the same
script. As a check, ``prefix_hash(12'h123, 64'h0123456789abcdef)`` is 19'h0287a and
``host_hash(12'habc, 64'hfedcba9876543210)`` is 19'h5c5f7.

Usable fill
-----------

The reference model (model/fill.py) inserts random keys until the first FULL result. At its first refusal the prefix
table is 10.9% (445 of 4,096 entries, 5.9% to 15.9% over ten seeds) full. With random hosts spread over many prefixes, the host table is 84.3% (6,904 of 8,192 entries) full at its
first refusal, against 35.2% with one-entry buckets, which is why each candidate bucket holds two
entries.

Entries and error correction
============================

Entry formats
-------------

Every SRAM word holds one entry of 120 data bits, coded into 128 bits. Bit 0 is the valid bit. Reserved bits are ignored
on read and written as 0, except that a cuckoo move copies them with the entry. The packed structures ``prefix_entry_t``
and ``host_entry_t`` of ``fib_pkg`` give the same layout.

.. list-table:: Entry data fields
   :header-rows: 1

   * - entry
     - valid
     - key
     - value
     - reserved
   * - prefix
     - [0]
     - vrf [12:1], prefix [76:13]
     - reference count [92:77]
     - [119:93]
   * - host
     - [0]
     - pid [12:1], iid [76:13]
     - next hop [94:77]
     - [119:95]

The reference count of a prefix entry counts the hosts placed under its pid. It is kept by the update engine and never
read by lookups.

SEC-DED code
------------

Every word is protected by an extended Hamming (128,120) code. In the codeword ``w[127:0]``, ``w[0]`` is the overall
parity bit, the seven check bits are at positions 1, 2, 4, 8, 16, 32 and 64, and data bit i is at the i-th position from
3 upward that is not a power of two. Data bit 0 is at ``w[3]``, bit 1 at ``w[5]``, bit 4 at ``w[9]`` and bit 119 at
``w[127]`` (``fib_pkg::data_position`` and ``fib_pkg::word_data``).

To encode, the check bit at position 2^k is the XOR of ``w[p]`` over every data position p that has bit k set. Then
``w[0]`` is the XOR of ``w[127:1]``, so the whole word has even parity. All-zero data encodes to the all-zero word,
which is a legal invalid entry.

To decode, syndrome bit ``s[k]`` is the XOR of ``w[p]`` over every position p from 1 to 127 that has bit k set, and P is
the XOR of all 128 bits.

.. list-table:: Decoding
   :header-rows: 1

   * - syndrome s
     - parity P
     - outcome
   * - 0
     - 0
     - clean
   * - any
     - 1
     - single error at position s (``w[0]`` when s is 0), flipped, ce = 1
   * - not 0
     - 0
     - double error, ue = 1

A probe uses a corrected word as corrected and treats an uncorrectable word as invalid, so it never matches. In each
cycle a bank reports on ``ecc_ce`` that a probe read corrected a word, on ``ecc_ue`` that a probe read found an
uncorrectable word, and on ``ecc_ue_loc`` the SRAM and row of the lowest-numbered SRAM with ue in that read. The top
counts these bank-cycles and keeps the last location for software.

The engine reads one word per bank access and gets the codeword back with ce and ue as separate flags, apart from the
valid bit. It uses a corrected word as corrected. It never takes an uncorrectable word as free and never moves one. A
command other than READ and RAW_READ that reads an uncorrectable word ends with UNCORRECTABLE before it writes anything,
and reports the location.
Software repairs such a word by rewriting it (RAW_WRITE). The engine does not scrub, so a corrected word keeps its error
until a command rewrites it.

Lookup pipeline
===============

A lookup crosses the crossbars twice. The request is registered at the west edge, queued and hashed with the prefix
hash. The request crossbar carries it along the spine to its prefix bank, which reads both ways in one cycle, corrects
them and compares {valid, vrf, prefix}. Way w matches when its corrected entry is valid, its vrf and prefix equal the
key's, and it is not uncorrectable. Way 0 wins when both match. The prefix result (hit, way, row, IID, tag and epoch)
returns on the return crossbar to the west end, where the top prepends the bank number to form the pid. A prefix miss
is answered from there with hit 0 and next hop 0. A prefix hit is hashed with the host hash and sent to its host bank,
which reads all four slots, corrects them and compares {valid, pid, iid} under the same rule, with the lowest matching
slot winning. The host result returns to the west end and leaves on one of the two response lanes.

Every bus is registered where it passes the middle of the spine. The eastern banks (2, 3, 6 and 7) are reached through
that spine register, and the western banks (0, 1, 4 and 5) tap the bus before it, so no bus runs back on itself and a
western bank is one cycle nearer in each direction.

.. list-table:: Pipeline of one lookup, eastern banks
   :header-rows: 1

   * - cycle
     - stage
     - place
   * - 0
     - input register
     - top, west edge
   * - 1
     - input queue, credit return
     - top, west end
   * - 2
     - prefix hash, bank select, credit check
     - top, west end
   * - 3
     - spine register (eastern banks only)
     - top, middle of the spine
   * - 4
     - bank input register
     - ``fib_bank`` port
   * - 5
     - probe queue, arbitration, SRAM address
     - ``fib_bank``
   * - 6
     - SRAM read, read data registered
     - ``fib_bank``
   * - 7
     - SEC-DED correction
     - ``fib_bank``
   * - 8
     - compare, result register
     - ``fib_bank`` port
   * - 9
     - spine register (eastern banks only)
     - top, middle of the spine
   * - 10
     - prefix return buffer
     - top, west end
   * - 11
     - prefix-result concentrator
     - top, west end
   * - 12
     - host hash, bank select, credit check
     - top, west end
   * - 13 to 18
     - as cycles 3 to 8, on the host SRAMs
     - spine and ``fib_bank``
   * - 19
     - spine register (eastern banks only)
     - top, middle of the spine
   * - 20
     - host return buffer
     - top, west end
   * - 21
     - response concentrator
     - top, west end
   * - 22
     - response output register
     - top, west edge

Latency
-------

A request whose ``reqN_valid`` is high in clk cycle t is answered with ``rspN_valid`` high in cycle t + L. In other
words, L is the number of clk cycles from the edge that samples the request into the input register to the edge at which
a receiver samples the response. Stage k of the table holds the lookup in cycle t + 1 + k. Without other traffic, L is
23 when the prefix bank and the host bank are both eastern, 21 when one of them is western and 19 when both are. A
prefix miss has no host pass and is answered sooner than a hit through the same prefix bank. The limit is 24 cycles for
every lookup without contention. Without contention means that no other lookup or engine access waits for the same
bank, return buffer, concentrator pick or response lane, as for one lookup alone or for two sent in one cycle through
four different banks. A prefix result waits one cycle in its return buffer before the concentrator picks
it (cycle 10), because a western bank's result valid crossing the spine and then deciding the pick, the slot select
and the host queue write in one cycle missed the period by about 61 ps in the placed top (run top-2). A host result
waits one cycle in its return buffer too (cycle 20): on global-route parasitics of run top-5 the response
concentrator's same-cycle pick from a western bank's result valid was the worst path of the top, at -437 ps before
any repair after global routing. One cycle between 23 and the limit remains.

Throughput
----------

With random keys that all hit, both lanes sending whenever they hold a credit and the AXI port writing at full rate, the
block must sustain at least 1.8 lookups per cycle with ``PROBE_DEPTH`` at 4, and 1.6 with ``PROBE_DEPTH`` at 2. The
keys are drawn evenly from hosts under many random prefixes, for example 256 prefixes with two hosts each. At
``PROBE_DEPTH`` 4 the figure holds while no eastern bank receives more than 1.4 times the mean share (one eighth) of the
prefix probes or of the host probes. In that example the bound allows at most 44 of the 256 prefixes or 89 of the 512
hosts in one eastern bank. A table of 256 random prefixes exceeds it in about one draw in 20 and can then fall below
1.8. A table of 1,024 random prefixes exceeds it in fewer than one draw in 100,000.

An eastern bank issues at most 4 probes of a class in its 10-cycle return credit loop, which is 0.4 per cycle. Its probe
queues fill before it reaches that rate, and a lookup that waits for them holds up the lookups behind it. A bank that
takes a larger share than the others therefore lowers the lookup rate even while it receives fewer than 0.4 probes of a
class per cycle. With one eastern bank at 1.6 times the mean share of one class and the other banks even, that bank
receives 0.36 probes of the class per cycle and the rate falls to 1.80. The bound of 1.4 keeps the queueing model at
1.84 lookups per cycle or more, with one eastern bank at the bound and for the most loaded of 2,000 drawn tables within
it, because the model has given up to 0.04 more than the RTL for the same shares. model/probe_spread.py gives these
figures. With even shares, the cycle-level queueing model (model/queue_model.py) predicts the following figures.

.. list-table:: Lookups per cycle predicted by the queueing model (20,000 cycles, one engine access every 8 cycles)
   :header-rows: 1

   * - ``PROBE_DEPTH``
     - ``RETURN_DEPTH`` 2
     - ``RETURN_DEPTH`` 4
     - ``RETURN_DEPTH`` 8
   * - 2
     - 1.092
     - 1.640
     - 1.747
   * - 4
     - 1.293
     - 1.951
     - 1.997
   * - 8
     - 1.398
     - 1.997
     - 2.000

``RETURN_DEPTH`` must be at least 4. At 2 an eastern bank can issue only two probes of a class in its 10-cycle return
credit loop, which is below its mean load. A prefix insert is refused early because prefix entries never move, so
software must expect FULL from ``PREFIX_INSERT`` well before the table is a third full.

Flow control
============

Every queue and buffer of the lookup path is flow-controlled by credits. A ready signal would have to cross the spine
register and the bank's input register in the same cycle as the data it stops, which a 943 ps cycle does not allow over
about 450 um of spine. Credits let every stage stay registered, and each queue's depth covers its credit round trip.

Input queues
  Each lane has an input queue of 8 entries and holds 8 credits. The block pulses ``reqN_credit`` once for every entry
  that leaves the queue, and the sender spends one credit for every request. A request that arrives at a full queue is
  dropped without a response and sets a sticky error bit (LOOKUP_ERROR). Each lookup takes the current epoch bit when it
  is admitted into the queue.

Bank queues
  Every bank has four probe queues of ``PROBE_DEPTH`` entries (pfx0, pfx1, host0 and host1) and a one-entry update
  buffer. Their credits are kept in the top, one counter per bank and queue, reset to ``PROBE_DEPTH`` (1 for the update
  buffer). The top sends only with a credit, and the bank pulses ``pfx_req0_credit`` and the others when it removes an
  entry. Lane N's prefix probe goes to ``pfx_reqN`` of its bank, host lane N to ``host_reqN`` and the engine to
  ``upd_req``. The request data buses are broadcast along the spine, and only the valid signals are per bank.

Bank arbitration
  In each cycle, when the update buffer is full and its return credit is held, the update access takes all six SRAMs
  and every probe waits one cycle. Otherwise the prefix pair (SRAMs 0 and 1) serves one of pfx0 and pfx1, and the host
  quad (SRAMs 2 to 5) serves one of host0 and host1, each in round-robin order and each only with a return credit of
  its class.

Return buffers
  The top keeps two return buffers per bank at the west end, one for prefix results and one for host results, of
  ``RETURN_DEPTH`` entries each. The bank holds a return-credit counter per class, reset to ``RETURN_DEPTH`` (1 for
  update responses). It takes a credit when it issues the SRAM read of a probe of that class and gets it back by a pulse
  on ``pfx_rsp_credit``, ``host_rsp_credit`` or ``upd_rsp_credit`` when the top frees a slot. A result therefore always
  finds room.

Concentrators
  The prefix-result concentrator picks up to two of the eight prefix return buffers per cycle in round-robin order,
  starting after the previous cycle's first pick, and its first pick goes to slot 0. A prefix result can be picked
  from the cycle after it arrives in its return buffer, and so can a host result. Its
  output slot N feeds host lane N, so two results picked together never compete for one host queue, and results carry
  no lane. The response concentrator picks up to two ready results per cycle, in round-robin order, from the eight host
  return buffers and the two prefix-miss slots, and puts them on rsp0 and then rsp1. The response lanes have no
  back-pressure.

Prefix probes and host probes never share a queue, a crossbar slot or a return buffer. Host results always drain to the
response lanes, so the host class always makes progress, and the prefix class waits only for host credits, which the
host class always returns. The second pass therefore never waits on the first, and the lookup path cannot deadlock.

Update engine
=============

Structure
---------

The AXI slave and its registers run on ``axi_clk``. The engine's sequencer runs on ``clk``, runs one command at a time,
and latches the command's arguments from the AXI registers when the command starts. It computes its own hashes with
``fib_hash_pkg``. It reaches a bank through the update port of the request crossbar, issues one access at a time and
waits for its response (for a broadcast, the responses of all eight banks), so one update credit per bank is enough. The
responses return on an AND-OR bus along the spine, since only the addressed banks answer. In its bank, an engine access
has priority over the probes and costs them one cycle.

.. list-table:: Bank accesses (``upd_req_t.op``)
   :header-rows: 1

   * - operation
     - action
     - response word, ce, ue
   * - UPD_READ (0)
     - reads ``row`` of ``sram``
     - the corrected codeword (data and check bits), ce, ue
   * - UPD_RAW_READ (1)
     - reads ``row`` of ``sram``
     - the word as stored, ce, ue
   * - UPD_WRITE (2)
     - encodes ``data[119:0]`` and writes it
     - 0, 0, 0
   * - UPD_RAW_WRITE (3)
     - writes ``data[127:0]`` as it is
     - 0, 0, 0
   * - UPD_CLEAR_ROW (4)
     - writes the all-zero word to ``row`` of all six SRAMs
     - 0, 0, 0

Every access gets exactly one response from each addressed bank, in order.

Commands
--------

Every host command first finds the pid by reading both prefix ways of {vrf, prefix}. When both ways hold the key, which
only RAW_WRITE can cause, every command uses way 0, as lookups do. A command other than READ and
RAW_READ that reads an uncorrectable word ends with UNCORRECTABLE at that point and has written nothing. An entry is
invalidated by writing the all-zero word. The command codes, arguments and result encoding are given in the Colugo-FIB
Interface.

.. list-table:: Command sequences
   :header-rows: 1

   * - command
     - sequence
   * - PREFIX_INSERT
     - Reads both ways. A matching entry ends with OK and its pid, without a write. Otherwise the first free way (way 0
       first) is written with {valid, vrf, prefix, count 0}, ending with OK and the pid. Both ways taken end with FULL.
   * - PREFIX_DELETE
     - Reads both ways. No match ends with NOT_FOUND, and a count other than 0 with IN_USE. Otherwise the entry is
       invalidated, and after its response the engine flips the epoch and waits for the lookups of the old epoch to
       drain before it ends with OK.
   * - HOST_INSERT
     - Finds the pid and reads the four slots. With one or more matches, every match but the lowest slot is invalidated
       and the lowest is rewritten with the new next hop, ending with OK and the count unchanged. Without a match, a
       count at 65,535 ends with COUNT_LIMIT. Otherwise the engine finds a free slot or a cuckoo path, raises the count,
       performs the moves and writes the new entry, ending with OK and the location. No free slot and no path end with
       FULL.
   * - HOST_DELETE
     - Finds the pid and reads the four slots. No match ends with NOT_FOUND. Otherwise every match is invalidated, then
       the count is lowered by one, and a count of 0 stays 0, ending with OK.
   * - NEXTHOP_UPDATE
     - Finds the pid and reads the four slots. No match ends with NOT_FOUND. Otherwise every match but the lowest slot
       is invalidated and the lowest is rewritten with the new next hop, ending with OK.
   * - READ, RAW_READ
     - One UPD_READ or UPD_RAW_READ at LOCATION, which loads DATA0 to DATA3 and READ_FLAGS.
   * - RAW_WRITE
     - One UPD_RAW_WRITE of DATA0 to DATA3 at LOCATION. When LOCATION is in way 0 or way 1 (sram 0 or 1), the engine
       then flips the epoch and waits for the old epoch to drain, as for PREFIX_DELETE, before it ends with OK.
   * - CLEAR_TABLE
     - 256 broadcast UPD_CLEAR_ROW accesses, rows 0 to 255, in all banks. After the last row the engine flips the
       epoch and waits for the old epoch to drain, as for PREFIX_DELETE, before it ends with OK.

A host entry is rewritten with {valid, pid, iid, next hop}, and the reference count is changed by a read-modify-write of
the prefix entry that the command read at its start. Because the engine is the only writer of the SRAMs and runs one
command at a time, no other write can fall between that read and its write.

Free slots and the cuckoo path
------------------------------

A free slot is a clean or corrected word with valid 0. An uncorrectable word is never free and never moved. When a free
slot is among the new key's four slots, the lowest-numbered one is taken. Otherwise the engine searches for a cuckoo
path. A path is a sequence of at most 8 moves, each of which moves an entry from its slot to a free slot, or to a slot
that the next move empties, in the entry's other bucket. The search only reads. It never passes through a slot that is
already on the path, and it ends with UNCORRECTABLE when it reads an uncorrectable word and with FULL when no path
exists, in both cases with nothing written. Which buckets the search reads before it finds a path is not specified, so
an uncorrectable word in a bucket off the path taken may or may not end the command with UNCORRECTABLE. An entry that
does not sit in one of its own buckets (a word left by RAW_WRITE) is never moved. The search takes the shortest path.
Among paths of equal length the one taken is the first when their slots are compared move by move, lower slot numbers
first, starting from the new key's slots 0 to 3. Software takes the final location from RESULT.

Once a free slot or a path is found, the engine writes the prefix entry with the raised count, then performs the moves
from the far end of the path. Each move writes the entry at its new slot before its old slot is overwritten, and the new
entry is written last, into its own candidate slot at the head of the path. The engine re-reads each entry just before
it moves it. Should a re-read find a word that has become uncorrectable since the search, the command ends with
UNCORRECTABLE and leaves the count one too high.

Reference counts
----------------

A prefix may be deleted only when its count is 0, and a freed pid may then be given to another prefix. The rules below
keep the count at or above the number of distinct live hosts of its prefix, even when a command is cut short by a core
reset. An interrupted command can leave a count too high, never too low.

* The count is raised before a new host is placed, and lowered after its last copy is invalidated.
* An insert of a host that is already present rewrites it in place and leaves the count unchanged.
* An insert that is refused (FULL, COUNT_LIMIT, NO_PREFIX or UNCORRECTABLE) writes nothing, because the path is
  searched before the count is raised.
* At a count of 65,535 an insert of a new host is refused with COUNT_LIMIT, so the 16-bit count never wraps.
* A move cut short by a core reset can leave a host in two slots with the same next hop. Lookups still answer
  correctly, since the lowest matching slot wins. HOST_INSERT and NEXTHOP_UPDATE invalidate every copy but the lowest
  before they rewrite it, so two copies never hold different next hops, and HOST_DELETE invalidates every copy.
* A retried insert finds its own entry and rewrites it, so a retry never places a second copy.

Ordering against lookups
------------------------

Every intermediate state of a command is a table that lookups answer correctly. A lookup's prefix read and its host read
each see the table as it stands in that bank's SRAM at that read, and an engine write in a bank takes the SRAM cycle
before any probe waiting in that bank. A moved entry exists at its old slot, at both slots or at its new slot, and a
host probe reads all four slots in one cycle, so a lookup always finds it. The outcome of every race at the ports is
listed in the Colugo-FIB Interface.

A freed pid must not reach a new prefix while a lookup that read the old prefix is still in flight, because that lookup
would compare its stale pid against the new prefix's hosts. Three commands free pids: PREFIX_DELETE, CLEAR_TABLE, and
RAW_WRITE to way 0 or way 1, which may overwrite a prefix entry. Each lookup carries the epoch bit it was given at
admission, and the top counts the lookups in flight per epoch in two 9-bit counters (admission adds one, a response on
either response lane takes one away). Each of the three commands waits for the response to its last write (the
invalidating write, the clear of row 255, the raw write), pulses ``epoch_flip`` so that lookups admitted from the next
cycle on get the other epoch, and ends only when no lookup of the old epoch is in flight (``old_epoch_idle``). The drain
counts from the last write in the bank, not from the start of the command, so a lookup admitted after the command
started but before that write is also waited for. A lookup of the new epoch reads its prefix after the write.

Command times
-------------

An engine access never waits for lookups, because the update buffer takes its bank's SRAMs ahead of every probe and
both of its credits are back before the engine issues again. The engine issues an access in one cycle and sees the
response nine cycles later, after the update port's request register, the bank's input register and update buffer, the
SRAM, the read data, correction and result registers and the update port's response register. It decodes the response
in the next cycle and uses it in the one after, so each access takes 12 cycles, a broadcast included, since all eight
banks answer in the same cycle. Counted from the edge at which the COMMAND write's response rises to the edge at which
busy falls, a command takes one cycle to start, 12 cycles for each access together with the step that acts on its
response, one cycle for each other step, and one or two cycles to end, since busy falls only at an ``axi_clk`` edge.

READ, RAW_READ and RAW_WRITE are one access, 14 cycles. PREFIX_INSERT reads both ways and writes one, 40 cycles. A
host command has read both ways and the four slots after 77 cycles. NEXTHOP_UPDATE then invalidates up to three copies
and rewrites one (128 cycles), HOST_DELETE invalidates up to four and writes the count (140 cycles), and HOST_INSERT
into a free slot writes the count and the entry (102 cycles). CLEAR_TABLE is 256 broadcast accesses and ends after
3,080 cycles. The flip and its settling add 4 cycles to PREFIX_DELETE (44) and to RAW_WRITE to way 0 or 1 (18), and
CLEAR_TABLE's figure includes them. The drain then adds one cycle for every cycle in which a lookup of the old epoch is
still in flight, and possibly one more to meet an ``axi_clk`` edge.

HOST_INSERT without a free slot searches for a path. The search raises its limit from one move to eight, and at each
limit it walks every sequence of moves up to that length. With a limit of L + 1 moves (L from 0 to 7) it reads at most
4 x (2^(L+1) - 1) entries that it might move, and for each of the 4 x 2^L entries at the limit both slots of the
entry's other bucket, at most 16 x 2^L - 4 words. The eight limits together read at most 4,048 words in 52,592 cycles,
14 for each entry (its read, a decision and a step back) and 12 for each slot read at the limit. With the 77 cycles
before the search and 3 to finish, a search that ends FULL takes 52,672 cycles. The longest HOST_INSERT finds its only
path at the last slot that the search reads, with eight moves. It then writes the count, reads and writes each moved
entry and writes the new entry, 18 more accesses, and ends after 52,878 cycles (49.9 us). Banks laid out for these two
cases took exactly these times in simulation.

The drain ends in the first cycle in which no lookup admitted before the flip is in flight, so it lasts as long as the
slowest of those lookups. Without contention a lookup is answered within 23 cycles. Under load the flight depends on
how the keys fall on the banks, and it is longest when every host probe goes to one eastern bank. That bank answers at
most 0.4 lookups per cycle (4 host return credits in its 10-cycle loop), and the queues in front of it fill: 16 lookups
in the input queues, 64 in the prefix queues and 32 in the prefix return buffers of the eight banks, 4 in the host
lanes and about 12 at the hot bank. About 130 lookups then take about 130 / 0.4 = 325 cycles on average, and a single
lookup takes longer when the round-robin arbiters pass it over. In eleven simulations of this load (32 prefixes spread
over the eight banks, every host in one eastern bank, both lanes sending on every credit), flights reached 483 cycles
and drains 426 cycles, so a drain of up to about 500 cycles is to be expected. This is an estimate and not a bound. No
bound has been derived that takes every queue and every arbiter at its worst at once.

Table initialization
====================

Nothing initializes the SRAMs at power-up. A random word is uncorrectable with a probability of about 49.6% and decodes
as a valid entry about a quarter of the time. Software must therefore run CLEAR_TABLE after power-up, before the first
insert or lookup. CLEAR_TABLE writes the all-zero word, which is the encoded invalid entry, to all 12,288 locations in
256 broadcast accesses. A core reset keeps the SRAM contents, so CLEAR_TABLE is not needed after it.

Shift mode can change the SRAM contents too. The clock gate of each SRAM has its test enable tied to 0 and is enabled
by the SRAM's chip enable, but that enable comes from the update grant (the update buffer's pending flop, the arbiter's
update credit and the bank's reset register) and from the probe grants, and the write enable comes from the update
buffer's write flop. In shift all of these are scan flops carrying shifted data, so shift can enable, read and write
the SRAMs with arbitrary words. CLEAR_TABLE is therefore needed after test mode as after power-up.

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - ``clk``
     - port ``clk``, through the clock mux
     - 943 ps
     - lookups, banks, engine sequencer
   * - ``axi_clk``
     - clock gate on the core tree, enabled every other cycle
     - 1,886 ps
     - AXI slave and its registers
   * - ``scan_clk``
     - port ``scan_clk``, through the clock mux
     - 10 ns
     - every flop in shift mode

The clock mux (``fib_clock_mux``) puts ``clk`` on the core tree when ``test_mode`` is 0 and ``scan_clk`` when it is 1.
``axi_clk`` is the core tree clock through the divider's clock gate (``fib_clock_gate`` around ICGx1), whose enable
``axi_phase`` toggles every core cycle. ``axi_clk`` therefore rises at every other rising edge of ``clk``, namely at the
edge that ends a cycle in which ``axi_phase`` is 1, and is high for the high phase of that ``clk`` cycle. Only its
rising edges are used. Core and AXI flops share one tree, so every crossing between them is synchronous and is timed as
such. A signal launched by ``axi_clk`` is stable for two core cycles, and the engine uses ``axi_phase`` so that one AXI
write starts exactly one command.

The output ``axi_clk_phase`` is a register with the same next state as ``axi_phase``, so it equals ``axi_phase``. It is
high during the core cycle that ends at each rising edge of ``axi_clk``, so the AXI master can use it as the enable of
its own clock gate. It is timed as an output against ``clk``.

The toggle register has no reset and toggles in every core cycle from whatever value it powers up with, so ``axi_clk``
runs whenever the core tree clock runs, through a reset of either domain or of both. The AXI flops are reset
synchronously on ``axi_clk``, so they can take their reset only while it runs.

The port budgets count from the mean clock arrival at the registers, so the port registers are put at that arrival.
After the tree is built, the lookup port registers are moved to a branch of their own, with a leaf buffer over every
24 registers and a root tapped from the trunk, where the delay to the registers comes nearest the mean. Delay buffers
ahead of early leaves and of the root tune it. The few port registers away from the west end, and the last flop of
each scan chain, are moved to the nearby leaf net whose registers come nearest the mean. Hold is then repaired at each
corner in a session of its own, because an input's delay counts from the mean arrival with no common clock path
credited, so its hold requirement grows with the latency.

In test mode the divider's gate is held open (its test enable is ``test_mode``), so ``axi_clk`` is the core tree clock.
Each SRAM's clock is gated by its chip enable behind the same clock-gate wrapper, because the SRAM's Liberty charges
clock energy on every edge whether or not the SRAM is enabled.

Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Each pin may change at any time and is
synchronized by ``fib_reset_sync``, two flops without an asynchronous clear, clocked in the receiving domain (the core
tree clock for the core reset, ``axi_clk`` for the AXI reset). Assertion and release are both synchronous, and all logic
uses only the second flop's output, synchronously. An asynchronous assertion could otherwise reach part of a register's
inputs in one cycle and the rest in the next, leaving a write enable set while its address was cleared or giving an
SRAM clock gate a short pulse. The scan flops of ASAP7 have no asynchronous reset either. The banks receive their
``rst_n`` as a registered copy of the synchronized core reset, so all eight leave reset in the same cycle.

No port accepts a transfer while the logic behind it is in reset. During a core reset ``reqN_valid`` is ignored, without
a drop being flagged, and no credit is returned. During an AXI reset ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low and no response is given.

Core reset alone
  Every lookup in flight is dropped. The top's credit counters, queues, return buffers, epoch counters and engine state
  are reset, and the banks' queues and credits with them. The SRAM contents are kept, since the SRAM chip enables are
  held low in reset. The AXI slave keeps running and answers a COMMAND write with SLVERR while the core is in reset.
  When the reset catches the engine busy, the AXI side sets STATUS.interrupted and records the opcode. After release the
  top returns 8 credits on each ``reqN_credit``, one pulse per cycle, at the fixed cycle given in the Colugo-FIB
  Interface, which is after every bank has left reset. The request sender must be reset by the same ``rst_n``, which
  sets its credit count to 0 and makes it forget its outstanding tags.

AXI reset alone
  The AXI slave and its registers clear. The engine finishes its current command. Its results are written to the AXI
  registers only if the AXI domain is out of reset by then, and are otherwise lost. The busy bit and the sequence number
  live in the core domain, so a running command stays visible through the AXI reset. Lookups are not affected.

Both resets
  Each domain takes its own reset as when it is reset alone, since ``axi_clk`` keeps running. The AXI domain leaves
  reset on its own release, before or after the core domain. While the core domain is still in reset, the AXI slave
  answers a COMMAND write with SLVERR and STATUS shows core_reset.

Test
====

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock on the core tree
   * - func
     - 0
     - 0
     - ``clk`` (943 ps), ``axi_clk`` divided from it
   * - shift
     - 1
     - 1
     - ``scan_clk`` (10 ns), also on ``axi_clk`` through the open divider gate

Flops are replaced by scan flops (SDFH) by an odb script after floorplan, and the chains are stitched by location after
global placement. Each ``fib_bank`` has 4 chains (``scan_in[3:0]`` to ``scan_out[3:0]``), and in its RTL
``scan_out`` is tied to 0 and ``scan_in`` is unread. The top has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
each threading two partition chains and a share of the top's own flops. The top's RTL already joins the partition
ends: chain 2b enters partition b at its ``scan_in[0]`` and continues through ``scan_in[1]``, chain 2b + 1 through
``scan_in[2]`` and ``scan_in[3]``. The stitch then adds the top's flops behind the partition's second chain. In the top's
RTL ``scan_out`` is tied to 0, while in the layout it carries the last flop of each chain. A DLLx1 lockup latch joins a
chain wherever it passes between core and AXI flops, because the two groups are reached through different clock paths.
The kit's scan flop has only an inverted output, so the chains invert. The shift mode is timed at 10 ns with the scan
ports at 40% of the period.

Floorplan
=========

Partition
---------

The partition is a 1:2 rectangle (width twice the height) with all its ports on one long edge, the south edge, which
faces the spine. Utilization is the area of the standard cells without fill plus the macros, divided by the core area,
and the target is 54%.

.. list-table:: Partition outline
   :header-rows: 1

   * - item
     - area
   * - six SRAMs, 6 x 16.72 x 84.0 um
     - 8,427 um2
   * - about 22,000 cells at about 0.15 um2, with growth for repair and the clock tree
     - 3,900 um2
   * - core at 54% utilization
     - 22,800 um2
   * - outline at 1:2, rounded up to 400 rows of 0.27 um
     - 216 x 108 um (23,328 um2)

This first outline is recomputed from the first synthesis and frozen at RTL freeze.

The frozen outline is 219.456 x 109.62 um (run bank-7), computed by flow/floorplan.py from the synthesized netlist.
The cells take 3,333.5 um2 at synthesis and the scan flops add 412.0 um2; with 12% growth for repair and the tree
and the six SRAMs (8,426.9 um2), 54% utilization asks for a core of 23,374 um2. At 1:2 with a margin of 1.08 um on
every side, the core height is 107.46 um (398 rows of 0.27 um), so the die is 109.62 um high and 219.456 um wide,
twice the height on the 0.216 um placement grid. The routed partition uses 54.8% of its core.

The six SRAMs stand upright in one row against the north edge, opposite the ports, in three pairs whose pin edges face a
shared channel: prefix ways 0 and 1, host slots 0 and 1, host slots 2 and 3. The western SRAM of each pair is mirrored
so that its pins face east. The read data pins lie at the south end of each SRAM, so the correction and compare logic
sits in the lower part of each channel. The address and control pins are at the north end, about 80 um from the queues,
which is one register stage (cycle 5 drives them). The queues and port registers fill a strip of about 20 um along the
port edge. Pins are grouped by bus (pfx_req0, pfx_req1, host_req0, host_req1, upd_req, results, credits, ECC, clock,
reset and test) in the order in which the spine delivers them.

The grid uses M1 and M2 rails, M5 straps that reach the SRAMs' M4 supply pins, and M6 straps, which are the partition's
supply pins. Signals use M1 to M6.

Top
---

The top is about 904 x 316 um. Four partitions stand in each of two rows, with 8 um channels between them, and a
horizontal spine about 90 um high runs between the rows. The width is 4 x 216 um of partitions, 3 x 8 um of channels and
8 um at each end, and the height is 2 x 108 um of partitions, the 90 um spine and 5 um at the north and south edges.
Banks 0 to 3 form the upper row from west to east, placed R0 with their ports facing south. Banks 4 to 7 form the lower
row, mirrored about the x axis (MX) with their ports facing north, so every bank faces the spine.

The spine's height comes from its wires, which run on M4 and M6 under the power via stacks. About 690 request bits run
along its whole length and up to about 1,100 return bits at its west end, about 2,300 bits at the worst cross-section.
It is set from global route. The lookup ports, input queues, hashes and concentrators sit at the spine's west end, with
the lookup pins on the west edge. The engine sits in the middle of the spine, with the AXI, test, clock and reset pins
below it on the south edge, and their wires cross the lower row on M7. The clock root is in the middle of the spine. Top
signals use M1 to M7.

The frozen outline is 905.04 x 315.63 um (run top-4). The width is four partitions of 219.456 um, three channels of
8.208 um (8.2 um on the 0.216 um grid) and a margin of 1.296 um at each end. The height is two partitions of 109.62 um,
a spine of 94.23 um (94.2 um in whole rows of 0.27 um) and a margin of 1.08 um at the north and south edges. At
synthesis the top's own cells take 5,950 um2, 6.6% of the spine's area, so the spine's height is set by its wires.

The top's own power is on M8 and M9 only, and M7 carries no power strap. The M9 straps run over the whole die at the
partitions' pitch divided by 36 (6.324 um), 1.6 um wide with 0.4 um between VSS and VDD, and a pair straddles each
partition's centre, where the partition draws its current from its M6 supply pins. Stacked vias join the M9 straps to
the spine's M6 straps with four columns of cuts, which leaves most of the M7 tracks under each strap to signals, and to
the partitions' M6 pins with two such stacks side by side under each strap, whose M7 landings are 630 nm wide (the
deck's limit for M7 is 640 nm) and 282 nm apart. Each of those crossings has 24 cuts from M6 to M7, 48 from M7 to M8 and
48 from M8 to M9. The floorplan's grid lays every cut that fits under the strap, with M7 landings of 1.542 um; the
repair round after routing narrows them (flow/colugo_fib/stack_vias.tcl) and, after its detailed route, adds the cuts
above M7 within the same landings (flow/colugo_fib/stack_cuts.tcl). M8 straps, 1.5 um wide with 0.4 um between VSS and
VDD, join the M9 straps with a via at every crossing of their own net. Across the spine they lie on the 5.4 um pitch of
its M6 straps, in the band between them. Over each partition a pair lies in each of the 19 bands between the partition's
M6 supply pins, where no stacked via lands, and runs the partition's width, so that the current drawn at its centre
spreads to every M9 strap above it. pdngen does not build the partitions' M8: in their macro grid it blocked the stacked
vias, and a core grid stops at each partition. flow/colugo_fib/grid_m8.tcl adds those straps to the routed top in the
repair round after routing, which does not touch the signals, since they end at M7. The south pins keep 0.4 um clear of
every M9 strap, since the stacked vias below it block M7. The platform's RC setting has no M8 and M9, so the final
report's hook sets them from the platform's extraction rules. Bumps lie on a 50 um grid over the die, alternating VDD
and VSS as a checkerboard, each a 16 um pad joined to every M9 strap of its own net wholly beneath it (two or three) and
fed at five points on each (scripts/bump_map.py, which writes the sign-off configuration's power sources).

Budgets
=======

The targets hold at SS (0.63 V, 100 C) with OCV for setup, and also at FF for hold.

.. list-table:: Budgets
   :header-rows: 1

   * - budget
     - value
     - derivation
   * - lookup ports
     - 613 ps input and output delay
     - 65% of 943 ps, leaving 330 ps between pin and first flop, counted from the mean clock arrival at the port
       registers, which must lie within 30 ps of each other
   * - ``axi_clk_phase``
     - 613 ps output delay against ``clk``
     - as the lookup ports
   * - AXI ports
     - 850 ps input and output delay against ``axi_clk``
     - 45% of 1,886 ps
   * - scan ports
     - 4.0 ns in shift, 377 ps in functional mode
     - 40% of 10 ns against ``scan_clk``, and 40% of 943 ps against ``clk``
   * - partition ports
     - 566 ps input and output delay
     - 60% of 943 ps, derived below
   * - uncertainty
     - setup 28 ps, hold 8 ps
     - every clock
   * - OCV
     - 5% early and late on cells and nets
     - 10% on the SRAMs, which have a typical view only
   * - SRAM read
     - 218 ps clock to output, 240 ps derated
     - one register before correction
   * - IR drop
     - 0.8% in the partition, 1.6% in the top
     - 3% at 1.25 x peak power is 2.4% at peak, shared between the levels because their drops add
   * - SLVT cells
     - at most 35%
     - each level
   * - cells
     - about 22,000 per partition, 17,000 for the top's own logic
     - planned figures of sign-off's size check at twice that (44,000 and 34,000), which allows 1.5 times them

Every partition input goes straight into a register (the bank input register of cycle 4) and every output comes straight
from one (the result and credit registers). In the top, each partition input is driven from a register at most half the
spine away (about 450 um), which is the west-end stage for a western bank and the spine's middle register for an eastern
one. Each partition output is captured at the same distance. The repeated wire of up to 450 um is most of that path, so
the outside gets 60% of the period (566 ps) in both directions, and the partition keeps 377 ps for the short path
between its pins and the port registers in the strip along its port edge. Like the top's budgets, these count from the
mean clock arrival at the port registers.

Peak power is two hitting lookups per cycle with the AXI port writing at full rate. For the partition grid every SRAM is
taken at 3.0 mW, as if it were read every cycle, because skewed keys can pin any bank. An SRAM's clock energy is
2 x 1.345 pJ per cycle, 2.85 mW at 1.06 GHz, which is why each SRAM clock is gated by its chip enable.

The top's own logic came out at 40,918 cells at synthesis (run top-3), well above its estimate of 17,000 and above
the planned 34,000, though inside sign-off's bar of 51,000. About 10,700 of them are flops, fixed by the queue depths
that the throughput needs: the two 8-entry input queues hold about 2,700, the prefix and host return buffers about
3,600, and the spine and port registers about 1,700. The estimate had counted the queues as registers only, without
their read selects (an 8-to-1 select of 168 bits in each request lane, a 4-to-1 select of 83 bits in each prefix
return buffer and the two 8-to-1 slot selects of the concentrator).

``PROBE_DEPTH`` is set to 4, which brings the partition nearest its estimate. Mapped to the slow RVT library with
generic synthesis, the partition has 15,218 cells at depth 2, 19,613 at 4 and 28,267 at 8. The placed partition of run
bank-2 (runs/bank-2.rst) has 21,968 cells with scan flops, taps and repair buffers. At depth 4 the sustained target
is 1.8 lookups per cycle.

Model-checked ordering
======================

The ordering rules between commands and lookups are checked in Murphi (``make model``), at the smallest size at which
requests collide. The message model follows probes, results, writes, invalidates and credits between the engine, a bank
and the lookups, and checks that each lookup answers as the table stood at some instant of its flight, that no pid in
use is freed or reused while a lookup that read it is in flight, and that the prefix and host classes never deadlock.
The engine model follows the engine's read-modify-write and move sequences against the bank's SRAM arbitration cycle by
cycle, with a core reset possible at every step, and checks that no count falls below the number of distinct live hosts
of its prefix, that a retried insert finds its own entry, that no host holds two next hops after a rewrite, and that an
uncorrectable word is never taken as free. Each model has a variant with the fault it exists for (the drain counted from
the start of PREFIX_DELETE, and the count raised after placing), which must give a counterexample. The counterexamples
are replayed by the testbench.

The message model has one bank, one lookup lane with two lookups, two prefixes that share a set, one IID, two host
slots, queues of depth 1 and a count limit of 2. It takes the engine's reads from the table at the start of a command,
which is exact because the engine is the only writer, and it treats queues as pools, so that every order of service is
covered. It leaves out the second lane, the other banks, ECC errors and the concentrators' round-robin order.
