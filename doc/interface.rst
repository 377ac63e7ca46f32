Interface
=========

``csp_top`` has four interfaces besides its clock, reset and test ports. The host link, the engine
port and the memory write port are synchronous to ``clk``, and the AXI4-Lite port to ``cfg_clk``,
which the block derives from ``clk``. Every output is driven from a register. Widths are in bits,
and a line address is byte-address bits [43:6].

Clock, reset and test
---------------------

.. csv-table::
   :header: "Port", "Dir", "Width", "Clock", "Meaning"
   :widths: 18, 5, 6, 8, 63

   "``clk``", "in", "1", "", "core clock, 850 MHz"
   "``clk_div_phase``", "in", "1", "``clk``", "high in each core cycle that starts a period of the DPU's 425 MHz clock"
   "``rst_n``", "in", "1", "", "core reset, active low, asynchronous assertion"
   "``cfg_rst_n``", "in", "1", "", "AXI4-Lite domain reset, active low, asynchronous assertion"
   "``scan_en``", "in", "1", "``clk``", "scan shift enable"
   "``scan_mode``", "in", "1", "", "test mode, held at 1 in shift and 0 in functional mode"
   "``scan_in``", "in", "48", "``clk``", "chain inputs: [8b+7:8b] bank b, [39:32] tracker, [47:40] top"
   "``scan_out``", "out", "48", "``clk``", "chain outputs in the same order, low until scan insertion"

Host link
---------

Each channel is a valid bit and a payload. Inbound channels return one credit pulse per freed
slot, and outbound channels spend one credit per flit, which the host returns on the matching
``_crd`` input.

.. csv-table:: Inbound channels
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 25, 5, 6, 64

   "``host_h2d_req_valid``", "in", "1", "request flit"
   "``host_h2d_req_opcode``", "in", "3", "0 stash, 1 prefetch, 2 ``snp_inv``, 3 ``snp_data``, 4 ``snp_cur``, 5 to 7 reserved"
   "``host_h2d_req_addr``", "in", "38", "line address [43:6]"
   "``host_h2d_req_uqid``", "in", "12", "host id, returned with the response"
   "``host_h2d_req_crd``", "out", "1", "request credit pulse"
   "``host_h2d_data_valid``", "in", "1", "data flit"
   "``host_h2d_data_id``", "in", "12", "a stash's ``uqid``, or a fill's ``cqid`` with bits [11:5] zero"
   "``host_h2d_data_dirty``", "in", "1", "stash line is dirty, ignored for a fill"
   "``host_h2d_data_data``", "in", "512", "line"
   "``host_h2d_data_crd``", "out", "1", "data credit pulse"
   "``host_h2d_rsp_valid``", "in", "1", "GO"
   "``host_h2d_rsp_state``", "in", "2", "granted state: 0 GO-error, 1 S, 2 E, 3 M"
   "``host_h2d_rsp_cqid``", "in", "12", "the request's ``cqid``, bits [11:5] zero"
   "``host_h2d_rsp_crd``", "out", "1", "response credit pulse"

.. csv-table:: Outbound channels
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 25, 5, 6, 64

   "``host_d2h_req_valid``", "out", "1", "upgrade request"
   "``host_d2h_req_opcode``", "out", "2", "0 read-shared, 2 own-without-data. 1 (read-own) and 3 are never sent"
   "``host_d2h_req_addr``", "out", "38", "line address [43:6]"
   "``host_d2h_req_cqid``", "out", "12", "tracker entry in [4:0], bits [11:5] zero"
   "``host_d2h_req_crd``", "in", "1", "credit pulse from the host"
   "``host_d2h_rsp_valid``", "out", "1", "response"
   "``host_d2h_rsp_opcode``", "out", "2", "0 stash accept, 1 stash decline, 2 snoop response. 3 is never sent"
   "``host_d2h_rsp_state``", "out", "2", "snoop: state before the snoop, 0 I, 1 S, 2 E, 3 M. Zero for a stash"
   "``host_d2h_rsp_fwd``", "out", "1", "snoop: the line follows on the data channel. Zero for a stash"
   "``host_d2h_rsp_uqid``", "out", "12", "the request's ``uqid``"
   "``host_d2h_rsp_crd``", "in", "1", "credit pulse from the host"
   "``host_d2h_data_valid``", "out", "1", "forwarded line"
   "``host_d2h_data_data``", "out", "512", "line"
   "``host_d2h_data_uqid``", "out", "12", "the snoop's ``uqid``"
   "``host_d2h_data_poison``", "out", "1", "the line has an uncorrectable error"
   "``host_d2h_data_crd``", "in", "1", "credit pulse from the host"

A stash is a request flit and a data flit in the same cycle, with the data flit's id equal to the
``uqid``. That id is not checked, and a data flit beside a stash request is always taken as its
line. A data flit without a stash request in the same cycle is a fill, and its id names the tracker
entry in bits [4:0]. A flit that breaks one of the other rules, or names an entry that does not
expect it, is dropped, its credit is returned, and it sets the protocol error bit (Error events). A
forwarded line leaves on the data channel in the same cycle as its snoop response, so a snoop
response with ``fwd`` set needs a response and a data credit. Snoop responses leave in the order
the snoops arrived. The order between stash responses, and between a stash response and a snoop
response, is free.

Credits
~~~~~~~

.. csv-table::
   :header: "Output", "Initial credits", "A credit is returned when"
   :widths: 22, 14, 64

   "``host_h2d_req_crd``", "6", "a request leaves the ingress, or is dropped"
   "``host_h2d_data_crd``", "6", "a stash leaves the ingress, or a fill is taken (at once, fills are never held)"
   "``host_h2d_rsp_crd``", "4", "a GO is taken (at once, GOs are never held)"

The block's credit outputs are silent while it is in reset and during the tag sweep. From the end of
the sweep each output pulses once per cycle until it has returned its initial count. After that
each output pulses once for every freed slot, in the cycle after the slot frees and at most once
per cycle, and returns that fall in the same cycle follow in the next cycles. The block's outbound
credit counters start at zero with ``rst_n`` and count the host's pulses, up to 63 per channel.
Any count from 1 to 63 per channel is enough for the block to make progress.

Host obligations
~~~~~~~~~~~~~~~~

The verification host model and the DPU's host link layer must keep these rules.

* A flit is sent only against a credit, and a stash's two flits in the same cycle.
* The host returns its initial outbound credits only after it has seen the block's first credit
  pulse after ``rst_n``.
* Every upgrade request gets exactly one GO, and every read-shared exactly one fill, also after a
  GO-error. An own-without-data is granted E or M, or answered with GO-error, and gets no fill.
* A read-shared of a line that the host records as owned by the block is answered with GO-error
  and the line from memory.
* A snoop of a line never passes a GO for that line. The snoop may be sent in the same cycle as
  the GO or later.
* No GO for a line is sent while the host's own stash or snoop of that line waits for the block's
  response. GOs for other lines are not held back by it.
* A fill is never held back waiting for a response from the block, and neither a GO nor a fill
  waits behind a request flit that waits for a credit.

Engine port
-----------

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 22, 5, 6, 67

   "``eng_req_valid``", "in", "1", "request"
   "``eng_req_ready``", "out", "1", "request accepted in a cycle with valid"
   "``eng_req_write``", "in", "1", "1 write of a whole line, 0 read"
   "``eng_req_addr``", "in", "38", "line address [43:6]"
   "``eng_req_tag``", "in", "8", "request tag, returned with the response"
   "``eng_req_data``", "in", "512", "write line"
   "``eng_rsp_valid``", "out", "1", "response"
   "``eng_rsp_ready``", "in", "1", "response taken in a cycle with valid"
   "``eng_rsp_tag``", "out", "8", "the request's tag"
   "``eng_rsp_status``", "out", "2", "0 ok, 1 corrected, 2 uncorrectable. 3 is never sent"
   "``eng_rsp_data``", "out", "512", "read line, undefined for a write"

Every request gets exactly one response, in any order, identified by its tag. The engine keeps
tags unique among its outstanding requests. A write response has status 0. A read response carries
the status of the bank's SEC-DED decode, or 0 when its line came from a fill. Once
``eng_rsp_valid`` is high its payload holds until the response is taken. At most four engine reads
are inside the block and not yet answered. A further read waits in the port, which holds two
requests, and ``eng_req_ready`` is low while both are held, and also while the port holds a write.
``eng_req_ready`` is low while ``rst_n`` is in effect and until the tag sweep ends.

Memory write port
-----------------

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 20, 5, 6, 69

   "``mem_awvalid``, ``mem_awready``", "out, in", "1, 1", "write address handshake"
   "``mem_awid``", "out", "6", "0 to 31 tracker entry (refused owned install), 32 to 47 decline slot 0 to 15"
   "``mem_awaddr``", "out", "44", "line byte address, bits [5:0] zero"
   "``mem_awlen``", "out", "8", "0"
   "``mem_awsize``", "out", "3", "6 (64 bytes)"
   "``mem_awburst``", "out", "2", "1 (INCR)"
   "``mem_wvalid``, ``mem_wready``", "out, in", "1, 1", "write data handshake"
   "``mem_wdata``", "out", "512", "line"
   "``mem_wstrb``", "out", "64", "all ones"
   "``mem_wlast``", "out", "1", "1"
   "``mem_bvalid``, ``mem_bready``", "in, out", "1, 1", "write response handshake"
   "``mem_bid``", "in", "6", "the write's ``mem_awid``"
   "``mem_bresp``", "in", "2", "any value other than OKAY sets the memory write error bit"

Each line is one address and one data beat, and the order of their two handshakes is free. The next
line can be presented in the cycle after both handshakes, so one line per cycle is written while the
fabric is ready. At most 16 writes are outstanding, an id has at most one, and a line at most one.
``mem_bready`` is low while ``rst_n`` is in effect.

Configuration port
------------------

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 22, 5, 6, 67

   "``cfg_awvalid``, ``cfg_awready``", "in, out", "1, 1", "write address handshake"
   "``cfg_awaddr``", "in", "12", "byte address, decoded on all 12 bits"
   "``cfg_wvalid``, ``cfg_wready``", "in, out", "1, 1", "write data handshake"
   "``cfg_wdata``", "in", "32", "write data"
   "``cfg_wstrb``", "in", "4", "byte enables, of which only [0] is used"
   "``cfg_bvalid``, ``cfg_bready``", "out, in", "1, 1", "write response handshake"
   "``cfg_bresp``", "out", "2", "always 0 (OKAY)"
   "``cfg_arvalid``, ``cfg_arready``", "in, out", "1, 1", "read address handshake"
   "``cfg_araddr``", "in", "12", "byte address, decoded on all 12 bits"
   "``cfg_rvalid``, ``cfg_rready``", "out, in", "1, 1", "read data handshake"
   "``cfg_rdata``", "out", "32", "read data"
   "``cfg_rresp``", "out", "2", "always 0 (OKAY)"
   "``cfg_irq``", "out", "1", "error interrupt, a ``cfg_clk`` register"

Registers
~~~~~~~~~

Registers are 32 bits wide. An address other than the nine offsets below, including one that is
not a multiple of four, reads 0 and ignores writes. Bits not listed read 0, and writes to read-only
registers are ignored. Every writable field is in byte 0, and a write acts only when
``cfg_wstrb[0]`` is set.

.. csv-table::
   :header: "Offset", "Name", "Access", "Reset", "Fields"
   :widths: 8, 12, 9, 17, 54

   "0x000", "``ID``", "RO", "0x4353_5001", "block identifier"
   "0x004", "``STATUS``", "RO, W1C", "0, ``rst_n``", "[0] corrected ECC error, [1] uncorrectable ECC error, [2] tag parity error, [3] memory write error, [4] protocol error. Sticky"
   "0x008", "``IRQ_MASK``", "RW", "0, ``cfg_rst_n``", "[4:0] interrupt enable for each ``STATUS`` bit"
   "0x00C", "``INJECT``", "RW", "0, ``cfg_rst_n``", "[1:0] 0 off, 1 flip data bit 0 of word 0 in every bank data write, 2 flip bits 0 and 1 of word 0, 3 invert the stored parity of the way changed by every tag write"
   "0x010", "``CNT_CORR``", "RO", "0, ``rst_n``", "[15:0] corrected ECC errors"
   "0x014", "``CNT_UNCORR``", "RO", "0, ``rst_n``", "[15:0] uncorrectable ECC errors"
   "0x018", "``CNT_PARITY``", "RO", "0, ``rst_n``", "[15:0] tag parity errors"
   "0x01C", "``TRK_LIVE``", "RO", "0, ``rst_n``", "[5:0] live tracker entries"
   "0x020", "``READY``", "RO", "0, ``rst_n``", "[0] tag sweep done, the block takes traffic"

``STATUS``, the counters, ``TRK_LIVE`` and ``READY`` live in the ``clk`` domain. ``cfg_irq`` is
the OR of ``STATUS`` and ``IRQ_MASK``, registered at each ``cfg_clk`` edge. Injection acts on
writes and shows up on later reads of the line or set. The tag sweep after reset is not subject to
injection.

Error events
~~~~~~~~~~~~

.. csv-table::
   :header: "Event", "Source", "Sets", "Counts in"
   :widths: 30, 38, 12, 20

   "corrected ECC error", "a bank read with at least one corrected word and no uncorrectable word", "[0]", "``CNT_CORR``"
   "uncorrectable ECC error", "a bank read with at least one word in double error", "[1]", "``CNT_UNCORR``"
   "tag parity error", "a lookup with a parity error in either way, counted once per lookup", "[2]", "``CNT_PARITY``"
   "memory write error", "a B response other than OKAY", "[3]", ""
   "protocol error", "a flit or response listed below", "[4]", ""

A bank read is an engine read hit or a snoop that forwards an M line, and it gives at most one ECC
event. An engine read returns status 1 or 2 with the event. A forwarded line is corrected, and has
``host_d2h_data_poison`` set when it is uncorrectable. Events from several banks in one cycle are
each counted. Counters stop at 0xFFFF and are cleared only by ``rst_n``.

Each of these is dropped and sets the protocol error bit. A flit's credit is returned, and the entry
it names is not changed.

* A request flit with a reserved opcode (5 to 7).
* A stash request without a data flit in the same cycle.
* A fill or GO whose id has any of bits [11:5] set.
* A GO for an entry that does not wait for one: a free entry, an id of ``TRK_ENTRIES`` or above, an
  entry whose upgrade has not been sent, or one that already has its GO.
* A fill for an entry that does not wait for one: as for a GO, and also an own-without-data entry
  or a read-shared entry that already has its fill.
* A B response with an id of 0 to 31 for an entry whose refused install is not being written.

Latency
-------

Counting the cycle in which a request flit is on the host link pins as cycle 0, a stash's accept
is on the pins in cycle 7, and a decline and a snoop response header in cycle 8, when there is no contention. The
specification's limits are cycle 8 for a stash and cycle 9 for a snoop. No contention means that the
ingress and the bank's queue are empty and its previous responses have been taken, that no other
response competes in ``csp_host_tx`` in that cycle, that the block holds the outbound credits it
needs, and, for a snoop, that no earlier snoop is still in ``csp_snoop`` and the snoop itself does
not wait.

An engine request accepted on the pins in cycle 0 is at its bank arbiter in cycle 4 when the port
holds no other request and no tracker entry holds its line. It enters the bank queue in cycle 5
unless the arbiter grants an install or an ingress request for that bank in cycle 4, since the
engine waits for a cycle that the ingress leaves free. A stash on the pins in cycle 0 is at the
arbiter in cycle 1 and enters the bank queue in cycle 2, so an engine read that meets a stash at
the arbiter enters right behind it. Entering the queue means being on the bank's request port.

In revision B a stash is declined beside an engine read only when a request ahead of it held its
lookup for at least one cycle. A read behind a stash that looks up at once enters the queue in the
cycle of the stash's tag compare at the earliest, and then does not count (Ordering and
collisions). Such a decline therefore always meets contention, and the latency limits do not bind
it. Behind one stash to another set of the bank, sent in the cycle before, the decline is on the
pins in cycle 9 (bench run victim of ``csp_top-revb``, commit fa86b18).

Resets
------

.. csv-table::
   :header: "Reset", "Minimum low", "Takes effect", "Leaves reset", "Ports in reset"
   :widths: 11, 17, 20, 22, 30

   "``rst_n``", "16 ``clk`` cycles", "at the second ``clk`` edge after it falls", "3 or 4 ``clk`` edges after it rises, then the 128-cycle tag sweep", "no credit pulses, inbound flits ignored, ``d2h`` valids low, ``eng_req_ready`` and ``eng_rsp_valid`` low, ``mem_awvalid``, ``mem_wvalid`` and ``mem_bready`` low"
   "``cfg_rst_n``", "8 ``cfg_clk`` periods (16 ``clk`` cycles)", "at the second ``cfg_clk`` edge after it falls", "3 or 4 ``cfg_clk`` edges after it rises", "``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` low"

``clk`` must run during either reset. A transfer that completes between a reset's fall and the edge
at which it takes effect is lost with the rest of the state, and an engine request accepted before
``rst_n`` takes effect gets no response. The cache's lines, dirty ones too, are lost with ``rst_n``.
Whether a memory write whose AW and W handshakes are done reaches memory is the fabric's choice. The
first host credit pulse and the rise of ``eng_req_ready`` come within 140 ``clk`` cycles of
``rst_n`` rising. An engine request or AXI4-Lite transfer held valid from the first cycle after a
reset is accepted once its ready rises. While ``rst_n`` alone is in effect the AXI4-Lite port keeps
working, ``IRQ_MASK`` and ``INJECT`` keep their values, a W1C of ``STATUS`` has no effect, and reads
of ``clk``-domain registers return their reset values. While ``cfg_rst_n`` alone is in effect the
core keeps working and ``STATUS`` and the counters keep counting.

Ordering and collisions
-----------------------

Where two requests meet on one line or one resource, the outcome is as below. The rules of the
banks and the tracker that these rest on are in Bradawl-CSP specification, Coherence rules.

.. csv-table::
   :header: "Case", "Outcome"
   :widths: 26, 74

   "stash and snoop, one line", "served in the order of the inbound request channel, which carries one flit per cycle. The snoop's answer includes every earlier stash and no later one"
   "engine request and snoop, one line", "served in the order in which the bank arbiter grants them, which is free. The snoop's answer and the engine's result agree with that order"
   "two engine requests, one line", "the later one enters its bank only after the earlier one's tracker entry is free, so it sees the earlier one's effect. The two responses may reach the engine in either order"
   "engine request and prefetch, one line", "an engine request waits while a prefetch's entry for the line is live. A prefetch that misses while an entry for its line is live is dropped without a read-shared"
   "stash and pending fill, one line", "the stash is written at once. The pending entry's clean install is dropped, so the stash's line stays, also when the bank declines the stash. A fill granted M installs as owned and replaces it, when the stash was granted to its bank before the fill and the GO arrived. A waiting engine read receives the fill's line"
   "stash after a fill or a GO, one line", "a fill may carry an older line than a stash that the host sends after it. A stash that arrives after an entry of its line has its GO, or a read-shared entry its fill, is therefore the newer line, and the entry installs nothing, whether the bank accepts or declines the stash. The stash's line stays in the cache or in memory. A GO in the stash's cycle counts as earlier, and so can a fill that arrives while the stash waits in the ingress, since the tracker compares the stash at its bank grant. A waiting engine read receives the fill's line, and an engine write completes without effect"
   "snoop and a tracker entry", "answered by the entry's progress (Bradawl-CSP specification, Snoop answer by progress). A waiting snoop's response follows the entry's fill, and no later snoop is answered before it. Stashes ahead of the next snoop go on meanwhile, so the host needs no data credit in reserve for the fill. An entry is freed when its install is granted, and a later snoop is answered by the bank"
   "snoop and an in-flight memory write, one line", "the snoop response leaves in a cycle after the B handshake of that line's write. An upgrade request for the line is likewise held until that B, and upgrade requests behind it leave in order after it"
   "stash and upgrade, one line", "a read-shared for the line is held while a stash of the line that was on the pins two or more cycles earlier waits for its bank's answer, and, when that stash is declined, until the B handshake of its memory write, as for an in-flight memory write. Once the bank has accepted the stash the read-shared may leave ahead of the accept on the response channel. A read-shared on the pins in the stash's cycle or the next one crosses the stash and is not held. An own-without-data is not held by stashes"
   "owned install and read-shared, one line", "a read-shared for the line is held from the grant of an owned install of the line until the install's result, and, when the bank refuses the install, until the B handshake of its memory write, as for an in-flight memory write. An own-without-data of the line follows the install's result in its bank"
   "stash and engine read, one set, revision B", "a stash that misses in a set whose two ways both hold a line is declined, and its line written to memory like any declined stash, when an engine read of the same set waits in its bank's queue in the cycle of the stash's tag compare. Waiting means that the read was on the bank's request port in an earlier cycle and has not yet read the tag macro, so it is behind the stash. A way that fails its parity check counts as empty. The read's tag is not compared: a read of the other way's line, or of a line that is not in the set, counts as well. A read ahead of the stash, also one whose response is registered in that cycle, and a read on the request port in that cycle do not count, and neither do engine writes, prefetches or snoops. The base revision never declines for this reason"
   "install and stash, one line", "decided by the order of the stash against the entry's GO and fill, not by the order in which the bank receives them. A stash ahead of an own-without-data's GO gives way to the engine's line. A stash ahead of a read-shared's fill and GO keeps its line against a clean install and gives way to an owned one. A later stash keeps its line. The tracker compares a stash when its bank arbiter grants it and offers no install to that bank in the next cycle, so an install granted earlier enters the bank ahead of the stash, and a cancelled one never enters behind it"
   "two installs, one line", "applied in bank grant order by the install rule. A clean install never replaces the present line, and an owned install always does"
   "credits at reset", "no credit pulse from the block before the sweep ends, then the initial credits as in Credits. The host's own initial credits follow the block's first pulse"
   "engine response stall", "with ``eng_rsp_ready`` low, stashes, snoops, prefetches and installs go on. A read beyond four unanswered ones waits in the port, and the requests behind it wait with it"
   "AXI4-Lite write and read in one cycle", "a read accepted in the same cycle as a write (the later of its AW and W handshakes) returns the value before the write. A read accepted after the write's B handshake returns the value after it. In between, either"
   "W1C of a ``STATUS`` bit and an error setting it", "a W1C acts at the ``clk`` edge that is the first ``cfg_clk`` edge after the edge that accepts the write. When an error sets the same bit at that edge, the bit stays set"
   "error strobes from two banks in one cycle", "both set the bit and both are counted, so the counter rises by two"
   "counter at 0xFFFF", "stays at 0xFFFF"

Partition ports
---------------

Every partition port is synchronous to the partition's ``clk`` and registered inside the
partition, except the clock, scan and reset inputs. Each partition also has ``clk``, ``rst_n``
(the top's registered synchronous reset), ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``.

``csp_bank``
~~~~~~~~~~~~

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 20, 5, 6, 69

   "``inject_mode``", "in", "2", "``INJECT`` field, a level"
   "``req_valid``", "in", "1", "request, driven by the bank arbiter"
   "``req_op``", "in", "3", "0 stash, 1 prefetch, 2 ``snp_inv``, 3 ``snp_data``, 4 ``snp_cur``, 5 engine read, 6 engine write, 7 install"
   "``req_set``", "in", "7", "set"
   "``req_tag``", "in", "29", "tag"
   "``req_id``", "in", "12", "stash ``uqid``, snoop slot in [1:0], tracker entry in [4:0] for the others"
   "``req_attr``", "in", "2", "stash: [0] dirty. Install: the install attribute (Bradawl-CSP specification, Install attributes)"
   "``req_data``", "in", "512", "stash, engine write or install line"
   "``req_room``", "out", "1", "registered, a non-install request may be sent this cycle"
   "``req_room_install``", "out", "1", "registered, an install may be sent this cycle"
   "``rsp_valid``", "out", "1", "response"
   "``rsp_ready``", "in", "1", "response taken. The bank takes one more response after it falls"
   "``rsp_type``", "out", "4", "0 stash accept, 1 stash decline, 2 snoop, 3 engine read data, 4 engine write done, 5 miss, 6 prefetch hit, 7 install done, 8 install dropped, 9 install refused"
   "``rsp_id``", "out", "12", "the request's id"
   "``rsp_state``", "out", "2", "state of the line before the request, for every type"
   "``rsp_fwd``", "out", "1", "snoop forwards the line"
   "``rsp_status``", "out", "2", "read status, as ``eng_rsp_status``"
   "``rsp_set``, ``rsp_tag``", "out", "7, 29", "the request's line"
   "``rsp_data``", "out", "512", "read, forwarded, declined, refused or engine write line"
   "``init_done``", "out", "1", "tag sweep done"
   "``err_corr``, ``err_uncorr``, ``err_parity``", "out", "1 each", "one-cycle error strobes"

``csp_tracker``
~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Port", "Dir", "Width", "Meaning"
   :widths: 22, 5, 6, 67

   "``eng_alloc_avail``, ``eng_alloc_id``", "out", "1, 5", "entry offered to the engine port. The offer stands until it is taken, and after a take, or while there is none, the lowest free entry is offered in the next cycle"
   "``eng_alloc_valid``", "in", "1", "the offered entry is taken"
   "``eng_alloc_addr``, ``eng_alloc_write``, ``eng_alloc_tag``", "in", "38, 1, 8", "line, kind and tag of the engine request"
   "``pf_alloc_avail``, ``pf_alloc_id``", "out", "1, 5", "entry offered to the ingress while two are free. The offer stands until it is taken, and after a take, or while there is none, the highest free entry other than the engine's is offered in the next cycle. It passes to the engine when the engine has none and no other entry is free"
   "``pf_alloc_valid``, ``pf_alloc_addr``", "in", "1, 38", "the offered entry is taken by a prefetch"
   "``eng_match_addr``", "in", "38", "line of the engine port's oldest request"
   "``eng_match_hit``", "out", "1", "two cycles after the address, the line was held by an entry live or allocated in the address's cycle"
   "``snp_valid``, ``snp_addr``, ``snp_slot``, ``snp_op``", "in", "1, 38, 2, 3", "snoop, or stash with ``snp_op`` 0 and no slot, in the cycle it is granted to its bank"
   "``snp_res_valid``, ``snp_res_slot``", "out", "1, 2", "snoop answer, two cycles after the snoop's ``snp_valid``, and again later for a snoop that waits"
   "``snp_res_kind``", "out", "2", "0 bank, 1 buffer, 2 wait"
   "``snp_res_state``, ``snp_res_fwd``", "out", "2, 1", "buffer answer"
   "``snp_data_valid``, ``snp_data_slot``, ``snp_data``", "out", "1, 2, 512", "line of a forwarding buffer answer"
   "``brsp_valid``, ``brsp_type``, ``brsp_id``", "in", "1, 4, 5", "bank response that names an entry"
   "``brsp_state``, ``brsp_data``", "in", "2, 512", "present state and line of a miss"
   "``brsp_ready``", "out", "1", "the tracker can take a bank response. A response is taken only in a cycle in which ``brsp_valid`` and ``brsp_ready`` are both high"
   "``up_valid``, ``up_opcode``, ``up_addr``, ``up_cqid``", "out", "1, 2, 38, 5", "upgrade request"
   "``up_ready``", "in", "1", "upgrade taken by ``csp_host_tx``"
   "``go_valid``, ``go_state``, ``go_cqid``", "in", "1, 2, 5", "GO, always taken"
   "``fill_valid``, ``fill_cqid``, ``fill_data``", "in", "1, 5, 512", "fill, always taken"
   "``eng_fill_valid``, ``eng_fill_tag``, ``eng_fill_data``", "out", "1, 8, 512", "engine read answered from a fill, two cycles after its ``fill_valid``, always taken"
   "``eng_wr_done_valid``, ``eng_wr_done_tag``", "out", "1, 8", "engine write completed by the tracker, always taken"
   "``ins_valid``, ``ins_bank``, ``ins_id``", "out", "1, 2, 5", "install request"
   "``ins_set``, ``ins_tag``, ``ins_attr``", "out", "7, 29, 2", "installed line's set and tag, ``ins_attr`` as ``req_attr``"
   "``ins_data_south``", "out", "512", "install line, on the south edge, for every bank"
   "``ins_ready``", "in", "1", "install granted by its bank arbiter"
   "``memwr_done_valid``, ``memwr_done_id``", "in", "1, 5", "B response of a refused owned install"
   "``live_count``", "out", "6", "live entries, for ``TRK_LIVE``. An entry is free from its install's grant, while the install's result and a refused owned install's memory write are still followed"
   "``proto_err``", "out", "1", "one-cycle strobe for a GO, fill or memory write response that no entry expects"

Every bank response except a stash accept reaches the top's units over one shared response bus,
granted to the banks in round robin, so a response reaches the tracker in the cycle after its
grant. Its header is registered at the grant, and its line comes from the bank's pins in that next
cycle, when the bank's ``rsp_ready`` is raised. The tracker takes the responses that name an entry (engine
read data, engine write done, miss, prefetch hit and the three install results). Engine read data
and engine write done also go to ``csp_eng_if``, and free the entry.
