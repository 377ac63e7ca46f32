Bradawl-CSP specification
=========================

Bradawl-CSP is one of the two coherent stash ports of a DPU, with its own 64 KB device cache.
Over one host link the host pushes lines into the cache (stash), asks the block to fetch a line
(prefetch) and snoops it. The packet engines read and write whole lines through their own port.
Lines that the cache cannot keep are written to memory over an AXI4 write port, and configuration
and error status are on AXI4-Lite. The block runs at 850 MHz in ASAP7 and is planned at about
112,000 placed cells and 26 SRAM macros.

Data flow
---------

A host request flit is captured in ``csp_host_rx`` and enters ``csp_ingress``, a queue of six
entries that keeps stashes, prefetches and snoops in arrival order. The head of the queue is sent
to the bank chosen by address bits [7:6], through that bank's arbiter ``csp_bank_arb``. Each of
the four banks (``csp_bank``) holds 128 sets of two ways. It looks a request up in its tag macro,
writes or reads the line in its data macros, and answers on its response port. Stash accepts
enter a small queue for each bank and go from there to ``csp_host_tx``, and every other bank
response reaches its consumers over one shared response bus. A snoop is sent to its bank and, in the same cycle, to the tracker's snoop match,
and ``csp_snoop`` merges the two answers into the snoop response.

Engine requests enter through ``csp_eng_if``, which steers them by the same address bits. Each
takes a tracker entry before it enters its bank and gives it back when the bank completes it. An
engine read that misses, an engine write to a line not held in E or M, and a prefetch that misses
become upgrades. For these the tracker (``csp_tracker``) sends a read-shared or own-without-data
request to the host, collects the GO and the fill, and installs the line into its bank. Declined
stashes and refused owned installs are written to memory by ``csp_mem_wr``.

Levels
------

.. csv-table::
   :header: "Level", "Instances", "Planned cells", "Cells as built", "Macros", "Routing", "Supply"

   "``csp_bank``", "4 (``u_bank0`` to ``u_bank3``), one master", "20,000", "23,115 placed", "6", "M1 to M5", "up to M5"
   "``csp_tracker``", "1 (``u_tracker``)", "20,000", "21,594 at 24 entries", "2", "M1 to M6", "up to M6"
   "``csp_top``", "1", "12,000 of its own", "32,432 of its own, 29,161 without buffers", "the five partitions", "M1 to M7", "M8 and M9 mesh"

The tracker's size is set by ``TRK_ENTRIES``, 24 by default, with an accepted range of 24 to 32
(entry ids are 5 bits). It is a module default and is never overridden at instantiation, so that
every hardened copy matches its RTL. The tracker grows by about 600 cells for each entry, and 24
entries is the size nearest to the planned 20,000 cells.

.. csv-table:: Tracker cells after synthesis
   :header: "``TRK_ENTRIES``", "Cells"

   "24", "21,594"
   "26", "22,799"
   "28", "23,979"
   "32", "26,450"

No other level is parameterised, and all four banks are one RTL module and one layout.

Address split and memories
--------------------------

Addresses are 44-bit byte addresses of 64-byte lines. In byte-address bit numbers, bits [7:6]
select the bank, bits [14:8] the set and bits [43:15] the tag (29 bits). With 4 banks of 128 sets
and 2 ways this gives 1,024 lines, 64 KB.

.. csv-table::
   :header: "Wrapper", "Macro", "Size (um)", "Per bank", "Total", "Word"

   "``csp_sram_tag``", "``fakeram7_128x64``", "16.72 x 21.6", "1", "4", "one set: way 0 in [31:0], way 1 in [63:32], each {tag 29, state 2, parity 1}"
   "``csp_sram_data``", "``fakeram_256x128``", "16.72 x 84.0", "4", "16", "row {set, way}, macro d holds line bits [128d+127:128d]"
   "``csp_sram_check``", "``fakeram_256x64``", "16.72 x 42.0", "1", "4", "row {set, way}, check bits of word w in [8w+7:8w]"
   "``csp_sram_tbuf``", "``fakeram7_64x256``", "33.25 x 46.8", "", "2", "row {entry, slot}, one macro for each 256-bit half"

The parity bit of a way makes the 32 bits of the way even. State is coded I 0, S 1, E 2, M 3.
Every macro is single-ported and samples its inputs on the rising edge. Read data is valid 218 ps
after the edge in the typical-only view, taken as 240 ps with a 10% derate, and input setup is
50 ps, taken as 55 ps. Read data holds until the next access. Each macro stands behind its wrapper,
and ``rtl/`` holds a behavioural model of each macro, because two of the four ship none. A model
writes the whole word, not the kit's OR of old and new data. Since no macro has a write mask,
every tag write carries the whole set word.

Units
-----

.. csv-table::
   :header: "Unit", "Role"

   "``csp_host_rx``", "input registers of the three inbound host channels, protocol checks, credit return"
   "``csp_ingress``", "six-entry queue of stashes, prefetches and snoops, bypassed when empty, steering by address"
   "``csp_snoop``", "four snoop slots, tracker match request, merge of bank and tracker answers, response order"
   "``csp_bank_arb`` (4)", "chooses each bank's next request among install, ingress and engine"
   "``csp_rsp_route``", "round robin of the banks' responses, other than stash accepts, onto the shared response bus, the line select with a stage for each pair of banks (``csp_rsp_pair``), and a two-entry accept queue for each bank"
   "``csp_host_tx``", "output registers and arbitration of the three outbound host channels, a two-place upgrade queue, credit counters, counts of the stashes that their banks have not yet answered"
   "``csp_eng_if``", "engine request stages, same-line match, entry allocation, return slots, write completion queue"
   "``csp_mem_wr``", "AXI4 write master with three waiting lines, the line on the channels and 16 in-flight slots"
   "``csp_cfg``", "AXI4-Lite slave, registers, error status and ``cfg_irq``"
   "``csp_clk_div``, ``csp_rst_sync``", "divided clock and reset synchronisers, behind ``csp_clk_gate`` and ``csp_sync_reset``"
   "``csp_bank``", "request queue, tag pipeline, SEC-DED encoder and decoder, data and check macros"
   "``csp_tracker``", "entry array, allocation, snoop match, upgrades, GO and fill handling, transient buffer, installs"

The bank arbiter gives an install priority, then the ingress. An engine request takes a cycle in
which the ingress has nothing for that bank, and wins after it has lost seven cycles in a row. The
arbiters stand by the ingress and grant from the bank's room flags registered once more there. A
request register for each bank, placed by that bank's pin edge, drives its request port, so a
granted request reaches the bank one cycle later. ``csp_rsp_route`` grants a bank's response only when
every consumer of its type can take it in the next cycle. The granted response's header is selected
and registered beside the select. The bank's ``rsp_ready`` is raised in the next cycle, from a
register, so the bank still shows the granted line then, and the line is selected from the bank
pins by that register and taken by the consumer in the same cycle. A bank is not granted again in
that cycle, so a bank delivers at most one response every second cycle over the shared bus. The
router cannot wait for the banks' response types and then return ``rsp_ready`` in the same cycle: a
bank's ``rsp_type`` leaves its pin 424 ps after the clock and its ``rsp_ready`` must arrive 431 ps
before the next edge, which left 245 ps for wire across the top and the round robin
(csp_top-grt-9, -1,559.5 ps). For the same reason a stash accept is taken at once, without
arbitration, into a two-entry queue of its bank whenever the queue has room, and the four queues'
heads are arbitrated in ``csp_host_tx`` in the next cycle. ``csp_snoop``'s pass to the host, whose
ready flag stands for room for one line, is not granted a second response while the register holds
one for it. The memory write path gives two flags, room for one line and room for two, and is
granted while the register holds a line for it only when there is room for two, so it can take a
line in every cycle. A forwarded snoop answer needs a cycle with no memory line on the bus and none
entering the write table in the cycle before, so while one waits at a bank the memory write path is
granted at most every third cycle. The router counts each bank's requests, from the requests at
the bank's pins and the responses it gives up, and every second cycle its order starts at the bank
that holds the most, since that bank may hold the ingress. The cycles between keep a round robin of
their own, so no bank waits more than four of them. The tracker is not granted a
response while the register holds a miss and a fill leaves ``csp_host_rx`` in the same cycle,
since ``brsp_ready`` then falls too late for the next cycle (Tracker entries). ``csp_host_rx``
tells a fill from a stash's line ahead of its input registers, so the router takes the fill from a
flop. Engine read data is not granted in the cycle after a fill leaves
``csp_host_rx``, because the tracker passes that fill to the engine's return slots in the cycle in
which the read would arrive. Engine write completions from the tracker and from a bank may arrive
together, and the completion queue takes both.

The line select has two stages and no register between them. Banks 0 and 1 and banks 2 and 3 each
have a pair stage (``csp_rsp_pair``, instances ``u_rsp_route.u_pair_west`` and
``u_rsp_route.u_pair_east``) that selects the granted bank's line, and the centre stage is an OR of
the two pair lines, since at most one bank is granted. Both pair stages take their selects from the
router's granted register, as the single stage did, so the line still reaches its consumer in the
cycle after the grant, and the stash and snoop latencies are unchanged (8 cycles each in bench
``latency``). A pair stage can stand beside its two banks, and one 512-wire line for each pair
reaches the centre in place of one for each bank. Synthesis keeps ``csp_rsp_pair`` as a module of its
own (``keep_hierarchy``, read with ``--best-effort-hierarchy``, ``flow/csp_top/config.mk``), so
that the floorplan finds each pair stage by its instance name (``u_rsp_route.u_pair_west/*`` in the
placer's database). The split costs 512 OR cells and the pair stages' select buffers, 606 cells and
86 um2 at synthesis (37,723 cells against 37,117 at commit d5e3fd8, ``make synth-csp_top``).

Bank pipeline
-------------

Request queue
~~~~~~~~~~~~~

Each request is written into the tail of an eight-entry queue of {op, set, tag, id, attr, data}
and served in order. When no queued request waits for its tag read, the tag macro takes the set
straight from the request port. A request is counted from its arrival until its response is
registered. Requests other than installs may use at most seven entries, so one is always left for
an install. Because every request takes its tracker entry before it enters a bank, no request in
a bank ever waits for the tracker, and the reserved entry lets an install, which frees an entry,
always enter (design review, R4).

The room flags ``req_room`` and ``req_room_install`` are registered, and the top registers them
again before its arbiter and registers the granted request before the bank. Two requests can
therefore be on their way that the bank's count does not hold. The bank adds to its occupancy after
the current cycle one for each of the last two cycles in which ``req_room_install`` was high. When
the sum is at most 6, ``req_room`` is high in the next cycle, and when it is at most 7,
``req_room_install`` is. Requests other than installs then never fill more than seven entries. Both flags stay low until the tag sweep
ends. Every entry's op and set are kept in flops, which revision B reads.

Tag pipeline
~~~~~~~~~~~~

A lookup samples the tag macro at the edge that starts cycle k, with the set from the queue or
from the request port, and loads the request's fields at the same edge. Within cycle k the bank
checks both ways' parity, compares both tags, selects the victim and decides. It drives the inputs
of the tag macro, which is written at the edge that starts k+1, and the read enable and row of the
data and check-bit macros. The budget for this logic is 1,176 ps less 35 ps of setup uncertainty,
240 ps of read data and 55 ps of macro setup, which leaves 846 ps. The path is about 20 gates deep
(a 31-bit parity tree beside a 29-bit compare, then victim select, decision and the buffering of
the tag write and of the read enables and rows into five macros), so it closes at about 40 ps per
gate at the slow corner.

The tag macro has one port. A request that can change state (stash, install, every snoop and an
engine write) uses it for its read at k and its write at k+1, so the bank starts no lookup at k+1
and the next lookup reads at k+2. That read returns the word just written, so no forwarding from a
decision to a later compare is needed (design review, R1). Engine reads and prefetches write no
tag and may look up in consecutive cycles.

A stash, an install and an engine write hit write their line into the data and check-bit macros
at the edge that starts k+2, a cycle after the tag. The write enable and the row {set, way} are
registered at the end of k, and so are the line's check bits (see Data path). The line register
still holds the line in cycle k+1, because a lookup that writes also writes the tag, so no lookup
loads behind it at the end of k. Every input of a macro write therefore comes from a flop, and
neither victim select nor an encoder stands in front of a macro. For the same reason no lookup
fires in cycle k+1, so the write finds the macros idle.

An engine read hit and a snoop hit read the data and check-bit macros at the edge that starts k+1.
The read enable waits for the tag compare but not for the state, which keeps it short. The extra
reads of snoop hits in S or E are harmless, because the stage that used the previous read has
taken its data by then. No other lookup accesses the macros. Read data and check bits arrive
240 ps after the edge and are decoded, corrected and registered at the end of k+1. A read of a line
comes no earlier than k+3 of the lookup that wrote it, one edge after the write.

Response port
~~~~~~~~~~~~~

The decision is registered at the end of k and the response register is loaded at the end of k+1,
one response per cycle. A skid register stands behind the response register, so that the stall is
decided from flops only. A response moves on while the skid register is empty and lands in it when
the response register is held, so the bank takes one more response after ``rsp_ready`` falls, and
with the skid register full a lookup still decides into an empty decision stage and only the lookup
behind it is held. That fixes the cycle of a stash's tag compare, on which revision B's decline
depends. A stalled read keeps its data, since the macro output holds until the next access. A
response that carries its request's own line (a decline, a refused install or an engine write miss)
keeps that line in the lookup's line register, so the lookup behind it waits a cycle.

Data path
~~~~~~~~~

Each 64-bit word of a line carries a (72,64) SEC-DED code. The bank is bit-sliced: line bits
[255:0] (queue data, words 0 to 3, request and response pins) use the logic channel between data
macros 0 and 1, and bits [511:256] the channel between macros 2 and 3. Only control, tag traffic
and the 64 check bits cross between the halves. After ``rst_n`` the bank writes zero set words to
its 128 sets, one per cycle, and raises ``init_done``.

Each half encodes its own four words from its line register in the lookup cycle and registers the
32 check bits next to it. The encoders for words 0 to 3 thus stand in the low half and those for
words 4 to 7 in the high half, beside the 256 line bits that they read, and only the registered
check bits travel to the check-bit macro at the east end, with a whole cycle for the wire. The
queue entries hold data only, since a line's check bits are needed no earlier than its write and
the line register holds it until then. The decoders stand in each half after the macros.

Latency
-------

Cycle 0 is the cycle in which a host flit is on the pins, and ``csp_host_rx`` captures it at its
end. A unit named against cycle n computes in cycle n and loads its register at the end of it.

.. csv-table::
   :header: "Cycle", "Stash accept", "Stash decline", "Snoop"

   "1", "input register, ingress bypass and bank arbiter, request register in the top", "the same", "the same"
   "2", "bank request register, tag macro sampled at the end", "the same", "the same, and the tracker registers the snoop"
   "3", "tag compare and decision, tag macro written at the end", "the same", "tag compare and decision, tracker match against every live entry, result registered"
   "4", "bank response register, data and check-bit macros written at the end", "bank response register", "bank response register, ``csp_snoop`` records the tracker's answer"
   "5", "accept queue of the bank loaded at the end", "turn of the d2h response channel decided in ``csp_host_tx``", "the same"
   "6", "turn of the d2h response channel, d2h response output register loaded at the end", "grant of the shared response bus, header register loaded at the end", "the same"
   "7", "response on the pins", "shared response header register, line taken from the bank's pins, d2h response output register loaded at the end", "the same, and merge in ``csp_snoop``"
   "8", "", "response on the pins", "response on the pins"

A stash's accept is on the pins in cycle 7, and a decline and a snoop response header in cycle 8,
as measured by the testbench's latency run. The specification's limits in the same count are
cycles 8 and 9. The request register in front of each bank, the d2h channel's turn decided a cycle
ahead and the shared response header register, or an accept's queue, spend three of the four cycles that the plan left for
stages across the top (see the run record csp_top-place-4). The conditions for these figures are given in Interface, Latency.

Throughput
----------

Stashes
~~~~~~~

The ingress moves one flit per cycle. With uniform addresses each bank receives a quarter of the
stashes, 0.25 per cycle, and serves a state-changing request every second cycle, so each bank is
busy half the time. A run to one bank fills its queue. Taking arrivals as independent and the
usable depth as five (seven entries less the requests that the registered room flags must allow
for), a bank is full when a stash arrives with a probability of about 3 x 10\ :sup:`-5`, about one
lost cycle in 37,000, and each further entry divides that by about nine. The figure holds for
stash traffic alone. An install granted ahead of a stash costs the ingress that cycle, while an
engine request takes only cycles that the ingress leaves free, unless it has lost seven in a row.

The rate counts every stash, accepted or declined. Sustained dirty stashes fill the sets with M
lines, and from then on most stashes are declined. A decline takes the shared response bus and the
memory write path, each of which takes one line per cycle (Units, and Memory writes in flight). With
nearly every stash declined the bus has to grant in nearly every cycle, while a bank shows one
response every second cycle. Two rules keep it granting. The d2h response channel's turn, decided a
cycle ahead, counts a decline that was granted in the cycle before and still shows, so a bank that
alone holds declines passes one every second cycle and not every third. And every second cycle the
router's order starts at the bank that holds the most requests, so that bank drains at its full
rate whatever the others hold, before its queue fills and holds the ingress head while the other
banks drain. A cycle is still lost when a run of stashes to one bank fills its queue before it
drains: over 20,000 cycles of new lines into sets full of M lines, four to seven, and the figures
stand in the README with their runs.

The host request credit loop is three cycles. A flit on the pins in cycle 0 leaves the ingress in
cycle 1, its credit pulse is on the pins in cycle 2, and the host can send against it in cycle 3.
Six request and six data credits therefore sustain one stash per cycle with three spare, and four
response credits sustain one GO per cycle, since GOs are taken at once.

Snoops
~~~~~~

A snoop leaves the ingress at most every third cycle, because the next one waits for the previous
one's match result, which comes two cycles after its grant. Requests behind a snoop at the ingress
head wait with it.

Upgrades
~~~~~~~~

An entry is held for the host round trip plus its local cycles, from its allocation to the request
on the pins and from the GO on the pins to its next allocation. The testbench's loop record (``make
-f tb/loop.mk``, Verification, Upgrade loop record) follows every entry of bench ``upgrades`` cycle
by cycle, in the steps below. The budget gives each step its share of the 72 cycles that the locked
limit asks at 24 entries (333 per kcycle,
``csp_top:goals:upgrades_per_kcycle_at_72_cycle_lifetime``).

.. csv-table:: An entry's loop in bench ``upgrades`` (seed 1, cycles)
   :header: "Step", "From", "Mean, b2ce5cb", "Mean, 61346af", "Least", "Budget"
   :widths: 14, 34, 11, 11, 8, 8

   "arbiter", "the allocation", "1.0", "1.0", "1", "1"
   "lookup", "the bank request register", "4.1", "4.3", "3", "3"
   "bus", "the miss on the bank's pins", "1.5", "1.6", "1", "1"
   "tracker", "the miss at the tracker", "2.8", "2.9", "2", "1"
   "host_tx", "the upgrade taken by ``csp_host_tx``", "2.0", "1.0", "1", "1"
   "host", "the request on the pins", "64.0", "64.0", "64", "64"
   "go_in", "the GO on the pins", "2.3", "2.3", "2", "1"
   "install_load", "the entry's GO and line", "3.0", "2.9", "0", "0"
   "install_grant", "the install offered", "0.0", "0.0", "0", "0"
   "release", "the install granted", "2.0", "2.0", "2", "0"
   "free", "the entry free", "3.6", "3.8", "1", "0"
   "loop", "", "86.5", "85.8", "77", "72"
   "upgrades per kcycle", "", "277", "279", "", "333"

Least is each step's shortest over the run's loops. A read-shared upgrade comes from a prefetch,
whose miss is compared with the other live entries before its upgrade, and takes 2.0 cycles more in
tracker, while its fill passes one more register than a GO (1.0 more in go_in). The shortest loop of
the run took 79 cycles, and the steps' least add up to 77, so 24 entries cannot pass about 0.31
upgrades per cycle without contention. Of the 13 local cycles at their least, the top holds four
registers (the bank request register, the shared response header register, the d2h request output
register and ``csp_host_rx``'s input register, which the GO passes), the bank's lookup takes three
cycles and the tracker the others. An upgrade that finds ``csp_host_tx``'s queue empty goes straight
to the d2h request register, so the queue costs no cycle there (commit 61346af; before it, host_tx
took 2 cycles).

The budget cannot be met by the present structure, since it lies 5 cycles below the least. It asks
for a miss that reaches ``csp_host_tx`` in the cycle after the tracker's port, a GO that acts in the
cycle after it enters the block, and an entry that is free and taken again in the cycle in which its
install is granted. Each of these removes a register that the tracker keeps on a port (``brsp_*``,
``go_*`` and ``fill_*``, ``ins_ready``), which the timing budgets between levels ask for, or offers
an entry for allocation before it is free. The loop is also loaded. At 279 per kcycle an entry waits
2.1 cycles per upgrade for the install register, which holds another entry's install, its lookup
waits 1.3 cycles behind other requests in the bank, its miss 0.6 cycles for the shared response bus,
and the free entry 3.8 cycles, 2.8 of them on offer with no request to take it. A cycle taken out of
one step partly returns in the others: the direct path in ``csp_host_tx`` takes a cycle from every
loop, and the loop shortens by 0.7.

A second line register in ``csp_eng_if``, so that an engine write could enter while another waited
at the head (a write now enters at most every fifth cycle), was measured with the loop record on a
copy of the RTL and not kept. The free entry's wait fell from 3.6 to 2.7 cycles, but the engine
writes then took entries from the prefetches (106 read-shared loops of 806, against 269 of 807), and
the own-without-data upgrades, each of which adds a snoop that returns the line and a read-back for
the install, raised the lookup to 5.4 cycles and the install register's wait to 2.6, for 276 per
kcycle. With the direct path in ``csp_host_tx`` as well it gave 279, the same as the direct path
alone. So two limits meet near 279 per kcycle: the engine port, which takes a write at most every
fifth cycle (200 per kcycle, against 180 own-without-data loops per kcycle at 61346af, 541 of 815),
and the work that each own-without-data upgrade gives the banks and the install register, which the
second line register showed. Both must move for the rate to rise.

The upgrade rate is that of sign-off's bench on commit 61346af. It was 271 per kcycle before commit
07fd707 and 277 from commit dae7c77 until commit 61346af. The statement of work's one upgrade every
two cycles at 32 entries is 0.375 at 24 (24 over the 64-cycle round trip). A copy of the RTL with 32
entries reached 333 per kcycle on commit dae7c77 (278 before commit 07fd707), with the snoops that
return the written lines keeping pace with the engine writes.

Engine reads are further bounded by the four return slots of ``csp_eng_if``. A read miss holds its
slot for about 76 cycles, from its allocation to the delivery of its fill, so engine read misses
alone reach about 0.05 per cycle, and the tracker's rate is reached with prefetches and engine
writes.

A fill is written to its slot and loaded into the install register in the same cycle, so a
read-shared upgrade takes one access of the transient buffer's single port and an
own-without-data upgrade two (its engine line is written to slot 0 and read back for the install).
At 0.30 upgrades per cycle (24 entries over about 81 cycles) the port is busy at most 60% of the
time, which leaves room for snoop reads (design review, R10).

Engine requests
~~~~~~~~~~~~~~~

``csp_eng_if`` holds a request in an input stage and another in a head stage, and accepts reads in
pairs of consecutive cycles, one read every two cycles on average. A write's line occupies the
port's only line register until the write is sent to its bank, so the port accepts a write at most
every fifth cycle. Engine writes are sent while fewer than 32 are outstanding.

Coherence rules
---------------

Bank requests
~~~~~~~~~~~~~

The table gives a bank's action by the line's state in the set.

.. csv-table::
   :header: "Request", "Line absent", "S", "E", "M"

   "stash", "victim, state E (clean) or M (dirty), accept. Declined when both ways are M", "overwrite, E or M, accept", "overwrite, E or M, accept", "overwrite, E or M, accept"
   "prefetch", "miss to the tracker", "``prefetch_hit``, entry freed", "``prefetch_hit``", "``prefetch_hit``"
   "``snp_inv``", "I", "I", "I", "I, forward"
   "``snp_data``", "I", "S", "S", "S, forward"
   "``snp_cur``", "I", "S", "E", "M, forward"
   "engine read", "miss to the tracker (read-shared)", "data", "data", "data"
   "engine write", "miss with data (own-without-data)", "miss with data, present state S", "write, M, done", "write, M, done"
   "install, clean S or E", "victim, its state. Refused and dropped when both ways are M", "dropped", "dropped", "dropped"
   "install, owned M", "victim, M. Refused and written to memory when both ways are M", "overwrite, M", "overwrite, M", "overwrite, M"
   "install, owned S", "victim, S. Refused and written to memory when both ways are M", "overwrite, S", "overwrite, S", "overwrite, S"

A snoop reports the state before the snoop and forwards the line when that state is M. A clean
install never replaces a present line, because a present line came from a later stash and is
newer. An owned install always replaces it, because the tracker cancels every install that a newer
stash has met (Stash match), so an owned install carries the newest line, the engine's own write or a
line the host granted in M. The base revision declines a stash, and refuses an install, only when
both ways of the set are M and the line is absent, so a victim is never dirty and no eviction needs
data.

Victim select takes the way that holds the line. When the line is absent it takes an invalid way
(way 0 when both are invalid), and otherwise the clean way when the other is M. When both ways are
clean the bank's round-robin bit names the victim and then toggles. The bit is 0 after reset, and
each bank has one bit for all its sets. When both ways are M there is no victim.

A way whose parity fails is taken as invalid, and the lookup counts one tag parity error however
many ways fail. The next write of the set word, by any request that changes the set, rewrites that
way as invalid with good parity.

Install attributes
~~~~~~~~~~~~~~~~~~

An install carries a 2-bit attribute on ``req_attr`` that gives the state it installs and whether
it is owned.

.. csv-table::
   :header: "Attribute", "State", "Kind", "Carried by"

   "01", "S", "clean", "a read-shared granted S, or granted E and then demoted by a ``snp_data``"
   "10", "E", "clean", "a read-shared granted E"
   "11", "M", "owned", "a read-shared granted M, or an own-without-data granted E or M"
   "00", "S", "owned", "an owned install demoted by a ``snp_data``"

An engine write installs owned M whatever non-error state the host grants, because it dirties the
line. A ``snp_data`` answered from the buffer turns 11 into 00 and 10 into 01, so an owned line
stays owned and still replaces an older copy in the bank. A ``snp_inv`` answered from the buffer
cancels the install.

Tracker entries
~~~~~~~~~~~~~~~

An entry is allocated to an engine request as it is sent to its bank, or to a prefetch as it
leaves the ingress, and is live until it is freed. An offer stands until its port takes it, and any
free entry serves. A port that takes its offer in a cycle, or has none, is offered a free entry in
the next cycle: the engine port the lowest free entry, and the ingress the highest free entry other
than the engine's. The ingress is offered an entry only while at least two are free, and its offer
passes to the engine when the engine has none and no other entry is free, so a prefetch never takes
the last entry from the engine. An entry freed while both ports hold offers waits until one of them
is taken, even when it is lower.

The bank frees an entry at once for an engine read or write that completes in the bank and for a
prefetch hit. On a miss the entry issues its upgrade, read-shared for an engine read or prefetch
and own-without-data for an engine write, whose line is kept in slot 0 of the transient buffer. It
then collects the GO and, for read-shared, the fill, which is written to slot 1. A fill that no
entry waits for keeps its cycle of the buffer port but writes nothing. GO and fill may arrive in
either order. An engine read receives the fill's data, with status 0, in the cycle after
the tracker takes the fill, whether or not its GO has arrived.

Once GO and data are complete the entry offers its install to its bank arbiter through the
tracker's single install register, which is loaded straight from a fill or by reading the entry's
line back from the buffer. The entry is freed when its install is granted, unless a forward still
has to be read from its slot or a waiting snoop names it, in which case it is freed when they are
done. From the grant the install travels ahead of every later request to its bank, so a snoop
granted after it is answered by the bank (design review, R3).

The install's result is followed beside the freed entry, with the install's ownership, origin and
engine tag. ``install_done``, ``install_dropped`` and a refused clean install end it. A refused
owned install is written to memory with the entry's id and ends with that write's B response. An
engine write completes when its install is done, dropped, refused and written, or cancelled by a
snoop. The entry can be allocated again at once, but its next install is not offered until the
previous one has ended, so that no two installs or memory writes of one id are in flight and the
ownership that ``csp_rsp_route`` keeps per id at the grant is still that of the install it routes.
A lookup answers with other response types, so a new request of the entry never takes an install
result as its own.

An engine write's miss carries its line, which is written to slot 0 in the next cycle unless a fill
has the buffer port, and waits in a hold register until then. The hold register takes the next
line in the cycle in which it writes the held one, so a second miss can follow in the next cycle.
``brsp_ready`` falls only for a cycle in which the hold register will still be full, that is after
a fill reaches the pins as a miss is taken while an engine write's entry is in its lookup, or while
a held line meets a fill. The router grants the tracker nothing in the cycle after any miss that
meets a fill, which covers the first case. In the second ``brsp_ready`` is already low in the cycle
of the grant.

A GO with state 0 (GO-error) is taken as I. A read-shared entry still waits for its fill, delivers
it to a waiting engine read and is then freed without an install. An own-without-data entry
completes at once and its engine write completes without effect, so its line is lost.

A GO, fill or memory write response that no entry expects is dropped and raises the tracker's
protocol error strobe, as listed in Interface, Error events.

Snoop answer by progress
~~~~~~~~~~~~~~~~~~~~~~~~

The tracker registers each snoop in the cycle the snoop is granted to its bank, compares it in the
next cycle with every live entry and registers the answer, which ``csp_snoop`` receives two cycles
after the grant. The compare therefore sees every entry allocated up to the cycle of the grant. An
entry allocated later belongs to a request that enters the bank behind the snoop. The answer
depends on how far the matching entry has come.

.. csv-table::
   :header: "Entry progress", "Answer", "Effect on the entry"

   "no match, or request still in its bank lookup", "bank", "none"
   "upgrade not yet answered by a GO", "bank", "none"
   "GO received, data incomplete, also after a GO-error", "waits, then buffer once the data is complete", "as for buffer"
   "GO and data complete, install not yet granted", "buffer", "``snp_inv`` cancels the install, ``snp_data`` demotes it, ``snp_cur`` none"
   "install granted to the bank ahead of the snoop, entry freed or held by a forward", "bank", "none"

A buffer answer gives the install state, which is I after a GO-error or a cancelled install, and
forwards the entry's line when that state is M. When several live entries hold the snoop's line,
the buffer answer is the highest of their states, forwards when any of them is M, and takes effect
on all of them. The snoop waits when any of them must wait.

An install is ahead of a snoop when its bank arbiter granted it in an earlier cycle. The tracker
withholds its install request from a bank in the cycle a snoop to that bank is granted and in the
snoop's match cycle, and then while the effect of a buffer answer on the held entry is pending, so
an install is never granted between a snoop's grant and the snoop's effect on it.

A snoop that follows a refused owned install meets no entry of that install, since the entry was
freed at the grant (it can meet an entry reused for the same line). The bank answers it, and ``csp_snoop`` holds its response until the memory write's B
response, as for a declined stash (Memory writes in flight).

Only one snoop waits at a time. While it waits no later snoop leaves the ingress, so snoop
responses keep the order of arrival. The fill needs a data credit, which the host gets back only
as stashes leave the ingress, so the waiting snoop's bank answer is taken from its bank at once and
a forwarded line is kept in ``csp_snoop`` (Snoop responses). No bank then waits for a fill, every
stash ahead of the next snoop reaches its bank, and the next snoop holds one of the six ingress
places, so the stashes behind it hold at most five data credits.

A snoop never passes an older request to its bank, since it travels in order with stashes and
prefetches through the ingress, the arbiter and the bank queue, and its bank answer therefore
includes every stash and install that was ahead of it (design review, R3).

Stash match
~~~~~~~~~~~

A stash can carry a newer line than a pending entry of its line, whether its bank accepts or
declines it. A fill may carry an older line than a stash that the host sends after it, and an engine
write is ordered at its GO. The ingress therefore raises the tracker's ``snp_valid`` for a granted
stash as for a snoop, with ``snp_op`` 0, and the tracker compares the stash's line in the next cycle
with every entry whose upgrade has left, in a match unit of its own, so that the snoop match stays
free for the prefetch match.

.. csv-table::
   :header: "Matching entry", "Effect"
   :widths: 60, 40

   "read-shared with its GO or its fill", "installs nothing"
   "read-shared with neither", "a clean install is dropped, an owned one installs"
   "own-without-data with its GO", "installs nothing, the engine write completes"
   "own-without-data without its GO", "none"

The host sends no GO for the line while its stash waits (Interface, Host obligations), so a GO that
the compare sees arrived no later than the stash (a GO in the stash's cycle counts as earlier), and
an own-without-data whose GO follows the stash installs the engine's newer line over it. A
read-shared that the stash meets before both keeps an owned install, which the host grants with the
newest line after the stash's answer, and drops a clean one, since its fill may still be older and
the bank may have declined the stash. A fill that arrives while the stash waits in the ingress
counts as earlier, and only loses an install of a line that memory holds as well. A cancelled entry
ends as after a GO-error: a waiting engine read still receives the fill's line, an engine write
completes, and a snoop finds the buffer's answer I.

Comparing at the grant rather than at arrival keeps an engine request of the line behind the stash
in the bank, because the request waits for the cancelled entry, which frees only after the compare.
A stash compared as it left ``csp_host_rx`` could complete an engine write while it still waited in
the ingress, and a read of the line could then pass it and hit an older copy. As for a snoop, the
tracker offers no install to the stash's bank in the cycle after the grant, and the match blocks the
cancelled entries' installs from the next cycle on. An install granted before the stash enters the
bank ahead of it, and the stash then overwrites its line or, declined, is written to memory after
it. The compare costs a third match unit of 24 line compares, and two flags in each entry that hold
the result until the GO arrives.

Snoop responses
~~~~~~~~~~~~~~~

``csp_snoop`` keeps four slots in arrival order and sends a response when its snoop is the oldest
and both answers are in. The response carries the higher of the bank's and the buffer's states, in
the order I, S, E, M, and forwards a line when either forwards. The line is the buffer's when the
buffer forwards, because the owned install will replace the bank's copy, and otherwise the bank's,
which is poisoned when it is uncorrectable (design review, P2).

A response also waits while its line is in the memory write table and until the block holds its
credits. A response that forwards a line needs a response credit and a data credit, and both flits
leave in the same cycle.

A snoop leaves the ingress only when a slot is free, no snoop waits in the tracker, the previous
snoop's match result has arrived, and ``csp_snoop``'s single line register is free. The tracker's
snoop data has no handshake, so a buffer answer that forwards reserves that register until its
response has left. A snoop that waits in the tracker reserves it as well, and its bank's
forwarded line is taken at once and kept there. Any other bank answer that forwards a line stays
in its bank's response register, and holds that bank, until its snoop is the oldest and can be
sent. It is then granted, and passes from the bank's pins over the shared response bus straight
to the output register in the next cycle. When the buffer forwards, the bank's line is dropped,
or replaced in the register by the buffer's line when it was kept there.

On the d2h response channel a decline, or a snoop response passed straight from a bank, goes
first. The shared bus is granted these in its turn, which ``csp_host_tx`` decides a cycle ahead,
and a response granted in the turn arrives in the next cycle, which is closed to stash accepts
and stored snoop responses. That cycle is marked by the router's registered grant of a decline or
of a bank's snoop answer, so a turn in which nothing was granted closes no cycle, and one credit
per channel is enough for progress. The grant keeps a response credit, and a data credit for a
line, for that cycle beside those spent in the grant's own cycle. After a turn the next cycle is left to a
waiting stash accept or snoop response, and otherwise the stash accepts of the four banks and the
oldest snoop response take turns. A stash accept counts as waiting from the cycle in which it enters
its bank's accept queue, so that a forwarded snoop answer that waits in another bank does not hold the
turn while the accept passes through the queue.

Engine request match
~~~~~~~~~~~~~~~~~~~~

``csp_eng_if`` presents one line address to the tracker in every cycle, normally that of its head
request. The tracker registers the address, compares it in the next cycle with every live entry and
registers the result, so the result covers every entry allocated up to the cycle in which the
address was presented. The head is offered to its bank only when the result for its own address,
presented two cycles before, is a miss and the port's own allocation of the cycle before was to
another line. The offer stands until the bank arbiter grants it, and any later result for the head
that is a hit withdraws it. While a request waits behind it, the head presents its address at least
every other cycle, so the last result before the send covers every allocation made four or more
cycles earlier. Two engine requests to one line are therefore never in the block together, and an
engine request also waits for a live prefetch entry of its line. A prefetch allocated in the cycle
of the send or in the three before it is not seen. Its miss reaches the prefetch match at least
seven cycles after its allocation, when the engine's entry is live, so it ends at its lookup, by a
hit or by the prefetch match (Prefetch drop). Stashes are not matched here, and are compared with
the entries at their grant (Stash match).

An engine read is sent only when one of the four return slots of ``csp_eng_if`` is free, and the
slot stays reserved until the engine takes the response. A bank therefore never waits for the
engine port, and a stalled engine response never holds up stashes or snoops (design review, S6).
Write completions go to a queue of 32 tags, which always has room because no more than 32 writes
are outstanding.

Prefetch drop
~~~~~~~~~~~~~

A prefetch takes the entry offered to the ingress as it leaves. When none is offered it is dropped
without any message, so a prefetch never waits at the ingress head and never holds the snoops
behind it (design review, S3). A prefetch that misses while another live entry holds its line is
dropped as well, and its entry is freed without an upgrade, so an older fill is never installed
over a line that another entry brings in (design review, P1).

Memory writes in flight
~~~~~~~~~~~~~~~~~~~~~~~

``csp_mem_wr`` keeps one pool of 16 in-flight slots for declined stashes and refused owned
installs. A decline in slot k is written with ``mem_awid`` 32 + k and a refused owned install with
its tracker entry id (0 to 31). A slot holds the line's address from the bank's response until the
write's B response. While a line is in that table a snoop response for it waits, and so does a d2h
request for it in ``csp_host_tx``. ``csp_mem_wr`` registers the snoop's check, counting a line
that enters the table in the same cycle, and the check is applied when the response is sent,
because a stash ahead of the snoop in its bank can be declined after the snoop has left the
ingress. A write of a line whose earlier write still waits for its B holds its AW and W until that
B, so memory always ends with the later line (design review, S2). Lines wait in arrival order in
three places and then drive the channels from the port registers. The head moves on in any cycle in
which AW and W are each empty or hand their line over, so one line per cycle reaches the fabric
while it is ready. The room flags are registered beside the router, so a line may be granted while
the previous one is on the bus and the head is still waiting, and the three places hold all three
when the channels stall. When the slots or the places have no room, the next decline or refused
owned install waits in its bank's response register.

Stashes before their bank's answer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A declined dirty stash holds the line's newest data until its memory write's B, and an engine read
of the line that is ahead of the stash in the bank can have its read-shared at ``csp_host_tx`` long
before the decline is known at the top. Its bank may still hold the stash in the ingress, the bank
queue, the lookup or the stage and skid registers. ``csp_host_tx`` therefore counts every stash
from ``csp_host_rx``'s register until its bank answers it, in 32 counters of five bits, one for
each bank and value of the set's bits [2:0]. A counter rises with the stash in ``csp_host_rx``'s
register and falls when the accept is taken at the bank's pins into its accept queue, or when the
declined line enters the memory write table, which holds the read-shared from the next cycle until
the B. A read-shared on the direct path, or in its first cycle at the head, waits while its line's
counter is not zero or while a stash of the same bank and set bits stands in ``csp_host_rx``'s
register, which the counter shows only a cycle later. The head takes a copy of that count, with
such a stash, and then waits until as many answers of its counter have come. A bank answers its
stashes in the order they arrived, so these are the answers of the stashes counted in the copy. A
stash of the head's own line in ``csp_host_rx``'s register holds the head in that cycle and takes
the copy again. An own-without-data does not wait, since no line comes back with it.

Sharing a counter among the lines of 16 sets and every tag therefore only delays a read-shared
behind the stashes of other lines that were counted when it reached the head, at most 16, and
never lets one pass a stash of its own line. Stashes of other lines that arrive later do not hold
it, and only a stream of stashes of its own line can hold it for as long as the stream lasts. The
count of one bank is at most 16, which five bits hold:

.. csv-table::
   :header: "Place", "Stashes"
   :widths: 60, 15

   "``csp_host_rx``'s register and the ingress queue, together bounded by the 6 request credits", "6"
   "the top's bank request register and the bank queue, which the bank's room flags keep within its 8 entries, including the lookup and stage registers", "8"
   "the bank's response and skid registers", "2"

The counters and the head's copy add no register to the accept, decline or snoop header paths.
They replace a hold of every upgrade of a bank while that bank showed a decline at its pins, which
missed a decline still in the bank's stage register and a stash not yet looked up.

Owned installs before their result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker frees an entry at its install's grant, and from then on the prefetch match no longer
sees the line (Prefetch drop). A prefetch that reaches the bank just ahead of an owned install of
its line misses, and its read-shared can reach ``csp_host_tx`` before the bank has refused the
install and the line has entered the memory write table. The top therefore marks each entry's
owned install (M or S owned) from the install's grant until its result is on the tracker's
response port, and keeps the install's line address bits [10:6] (the set's bits [2:0] and the
bank) beside the mark. A refused owned install enters the write table in that same cycle, so the
table holds the read-shared from the next cycle until the B. A read-shared at the head or on the
direct path waits while a marked install has the same bits [10:6] as its line. An
own-without-data is not held by the marks, because a later engine request of the line waits until
the entry is freed and then enters the bank behind the install, so its miss follows the install's
result.

One mark and one five-bit field per tracker entry are enough, since an entry's next install waits
for the result of the one before. The marks add no register to the accept, decline or snoop
header paths.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. csv-table::
   :header: "Clock", "Source", "Functional", "Shift"

   "``clk``", "pin ``clk``", "1.176 ns (850 MHz)", "10.0 ns (100 MHz)"
   "``cfg_clk``", "``clk`` through the clock gate in ``csp_clk_div``", "2.352 ns (425 MHz)", "not created, the gate passes every edge"

``cfg_clk`` clocks only the AXI4-Lite slave and the configuration registers in the top's west
column. The divider's enable is a flop that samples the input ``clk_div_phase`` at every ``clk``
edge, and the gate is a ``csp_clk_gate`` (``ICGx1_ASAP7_75t_R``) with its test enable on
``scan_mode``. The DPU's clock controller drives ``clk_div_phase`` high in each core cycle that
starts a period of its own 425 MHz clock. The enable flop and the gate then pass the edge that
ends the following core cycle, two core cycles after the marked one, which is again a rising edge
of the master's clock, so ``cfg_clk`` has the master's phase at the boundary (design review, R5).
Its high phase is half a core period. The generated clock is defined on the gate output.

The divider has no reset, so it runs through either reset, and ``cfg_clk`` is known one core
cycle after ``clk`` starts. The two clocks are synchronous, and paths between them are timed as
ordinary related-clock paths without synchronisers. The registered enable, ``cfg_phase``, is high
in the core cycle that ends with a ``cfg_clk`` edge. A one-cycle core strobe is never sampled in
``cfg_clk``. Error strobes are registered once in the ``clk`` domain and then set sticky bits and
counters there, which ``cfg_clk`` reads as levels, and a write strobe from the ``cfg_clk`` side
acts in the ``clk`` domain only in the cycle that ``cfg_phase`` marks, so it acts exactly once
(design review, R7).

Resets
~~~~~~

``rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and released synchronously in
``csp_rst_sync``. Each passes two ``DFFASRHQNx1`` stages behind ``csp_sync_reset``, clocked by its
own domain, and one plain register (``rst_q_n``) that feeds every partition's synchronous reset.
ASAP7 has no scan flop with an asynchronous reset, so every functional control register uses a
synchronous reset, and only the synchronisers use the asynchronous flop. Data and address
registers are not reset. In ``scan_mode`` the synchroniser output is replaced by the reset pin.
SRAM contents are not reset.

``rst_n`` alone returns every ``clk``-domain register to reset, which includes the ingress, the
banks, the tracker, credits, ``csp_mem_wr``, ``csp_host_tx`` and the ``clk``-domain status bits
and counters. After release each bank sweeps its tag sets, and only then are host credits returned
and ``eng_req_ready`` raised. The DPU resets its host link layer and memory write fabric with the
same reset, and the fabric drops outstanding B responses. ``cfg_clk`` keeps running, the
AXI4-Lite registers keep their values, and reads of ``clk``-domain registers return reset values.

``cfg_rst_n`` alone resets the AXI4-Lite slave and the ``cfg_clk`` registers (``IRQ_MASK``,
``INJECT`` and ``cfg_irq``). The core keeps running, and a transfer in progress is abandoned, since
the DPU resets the AXI4-Lite master with it.

Both host credit counts start at zero with ``rst_n``, and the block returns its initial credits
only after the sweep, so a flit can never be lost against a credit across a core reset
(design review, R6). No port accepts a transfer while the logic behind it is in reset, and the
cycle-exact rules and minimum lengths are given in Interface, Resets. The block itself is cleared
two edges of its clock after a reset is asserted, and the minimum lengths are set well above that
so that they also cover the DPU units that share each reset.

Modes
~~~~~

The modes are functional and scan shift. Scan is full scan with clock gating. ``scan_en`` selects
shift, and ``scan_mode`` is held at 1 in shift, where it turns on the test enable of every clock
gate and replaces both reset synchronisers by their pins. Every clock gate in the design is a
``csp_clk_gate`` with its test enable on ``scan_mode``.

Scan
----

Each partition has 8 chains with its own ports (``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
``scan_out[7:0]``). The top has 48, which are 8 for each bank, 8 for the tracker and 8 for the top's
own flops, mapped as in Interface, Clock, reset and test. Chains are balanced within a level. The
reset synchroniser stages and the SRAMs are the only sequential elements outside the chains. In
shift ``cfg_clk`` equals ``clk``, so ``cfg_clk`` flops join the top's chains. Scan outputs are tied
low in the RTL until insertion.

Floorplan
---------

Top
~~~

The top is a rectangle of about 5:3. The four banks stand in one row along the south edge with
their pin edges facing north into the spine, a region of the top's own logic that runs the full
width of the die. The tracker stands above the spine at the middle of the die, its south pins
facing the spine and its north pins facing the host strip along the north edge. The parts of the
tracker's row to its west and east are open regions of the top. The engine strip along the south
edge holds only the engine pins. The channels between banks are plain, hold only routing and are at
most 12 um wide (``check-channels``).

::

   +-----------------------------------------------------------------------+
   |  host strip: host_rx, snoop unit and host_tx over the tracker's pins  |
   +--------------------------+-------------------+------------------------+
   |  west region: memory     |  tracker R0       |  east region           |
   |  port registers, cfg     |  pins N and S     |                        |
   +--------------------------+-------------------+------------------------+
   |  spine: request registers over each bank's pins, pair stages, memory  |
   |  write buffer; ingress under the tracker's pins, centre group below   |
   +-----------+--+-----------+--+-----------+--+-----------+--------------+
   |  bank 0   |  |  bank 1   |  |  bank 2   |  |  bank 3   |
   |  R0       |  |  R0       |  |  MY       |  |  MY       |
   +-----------+--+-----------+--+-----------+--+-----------+--------------+
   |  engine strip: engine pins under the tracker                          |
   +-----------------------------------------------------------------------+

Banks 0 and 1 stand R0 and banks 2 and 3 MY, so the control ends of banks 1 and 2, with their clock
pins, face the middle of the die. A bank's lines leave its pins northward into the spine and run
along it without a turn along the pin edge, and M6 over the banks stays reserve. The centre group
stands in the spine under the tracker's south line pins. It holds the request muxes with the logic
in front of them, the line select's centre stage and ``csp_eng_if``, with the ingress over them, so
the flit line drops from host_rx to the ingress over the tracker and the tracker's install, response
and engine fill lines cross only the ingress to reach the centre group. With the ingress below the
centre group, every bank's request and pair line crossed it, and the vertical tracks between the two
fences overflowed (3,643 request and 2,657 pair-line nets listed there, csp_top-grt-41); in this
order that overflow is 171 (csp_top-grt-44). The two fences share one width, centred on the line
pins and filled to 40%, between the bands over the bank pins and the clear band under the tracker. Spread over banks 1 and 2, more than a quarter of the bits on each side stood beyond
the ends of the line pins, and the spine overflowed in a column under each end (csp_top-grt-25). The group's lines are
sliced by bit across it, since the tracker's line pins, the engine pins and the host lines over the
ingress are all interleaved bit by bit. The 10.8 um of spine under the tracker's south pins hold no
fence, since every line from those pins and every line that drops past the tracker turns there on M3
and M5 (the pin edge's front in the bus plan). Each bank's request registers stand in a band over
its own pins, so one 566-wire request bus for each bank crosses the spine between its mux and its
registers. The line select's pair stages stand in bands over the data pins of banks 1 and 2, the
inner bank of each pair, so one merged line for each pair goes on to the centre group. The registers
of host_rx, the snoop unit and host_tx stand in the host strip over the tracker.

The engine pins stand under the tracker, and the engine lines rise on M7 over the inner ends of
banks 1 and 2 straight into the centre group, since nothing else of the top needs vertical tracks
over the bank row. The memory write buffer (the waiting lines of ``csp_mem_port``) and the table of
``csp_mem_wr`` stand in the spine west of bank 1, and the memory port's registers at the west edge. The memory write and AXI4-Lite pins stand on the west edge above the bank row, and
the clock pin on the north edge 3 um west of the tracker, so that the trunk's feed reaches the
spine's centre beside the tracker. The register fences steer global placement only and are dropped
before the clock tree.

The outline follows from the partitions. A bank is 128.52 x 139.32 um and the tracker 137.808 x
96.93 um (csp_bank-eco-3, csp_tracker-eco-3). Four banks and three 5.4 um channels make the row
530.28 um wide. From south to north the
core holds the engine strip (10.8 um, the pins and their via stacks), the bank row, the spine, the
tracker row and the host strip (21.6 um, as in csp_top-grt-17). The bus plan below needs a spine of
at least 61.7 um, at which its fullest cut stands at 70%. The die is held at the specification's
goal instead: a spine of 71.01 um (263 rows) makes the core 567.54 x 339.66 um, with 18.63 um beside
the row at each end, and the die 569.70 x 341.82 um, 194,735 um2 against 195,000 um2, at 5:3. The
top is limited by its wiring, and its own utilisation is not a target.

The row floorplan does not yet route. The limit is horizontal, in a column about 50 um wide under
the tracker's west end, from the bank pins up to the tracker and down over bank 1 on M6. Under the
tracker the spine is the only horizontal way, and there the lines between the centre group and the
west half of the die meet the centre group's own wiring: 3,111 nets cross the line x = 240 um within
the spine (2,278 of them longer than 40 um: the request buses of banks 0 and 1, the west pair line,
the memory write line and the engine fill line), against about 2,700 horizontal tracks that global
routing counted there with a quarter of M2 to M5 in reserve (csp_top-grt-44's tree database). The
bus plan's 49 tracks per um of spine assume fewer taken by rows and pin access than global routing
leaves, and it counts the planned buses only. A lower fill of the fences (csp_top-grt-49), a taller
spine from thinner strips (csp_top-grt-42, -47) and the tracker moved 29 um east (csp_top-grt-50,
which moved the column with it) did not reduce the overflow. Global routing's reserve on M4 and M5
cut from a quarter to a tenth, as on M6 and M7, took it from 6,288 to 2,217 at the sixth
iteration and to 1,087 after the twelfth (csp_top-grt-51), and thirty iterations on the tree with
the scan chains stitched by clock leaf took it to 155 after the thirtieth, still falling
(csp_top-grt-52).

The two-by-two floorplans did not route. A bank's pins stand on its north edge, while in two rows of
two the line select stood beside the banks, so every line turned along the pin edge and ran the
bank's width on M6, the only horizontal layer over a bank. Global route overflowed by 55,780 and
33,175 horizontally on M6 over the bank columns and vertically where the pins turned
(csp_top-grt-16, csp_top-grt-17), although the first count's cuts stood below 60%.

Bus plan
^^^^^^^^

Over a bank only M6 (horizontal) and M7 (vertical) are the top's, over the tracker only M7. A
region of the top's own offers 64.2 tracks per um of its width in either direction on M2 to M7,
less the supply straps, and where rows stand the rails and pin access take half of M2 and a fifth
of M3. Each strap pair blocks 8 of the 112.5 M5 tracks in its 5.4 um pitch, 12 of the 168.75 M6
tracks in 10.8 um and 20 of the 337.5 M7 tracks in 21.6 um, so a region offers 49.2 horizontal and
56.3 vertical tracks per um, and a bank or the tracker 14.7 on M7. No cut is planned above 70% of
its tracks.

Two rules of the count follow from csp_top-grt-17. M6 over a partition is not counted, since the
router kept the bank lines near the pin edge there and overflowed, and a wire on it costs two M7
stubs where other lines rise. A partition's pins are demand in the region that they face, since
every wire leaves its pin in the first gcells beyond the pin edge before it climbs. Each segment of
a pin edge is therefore a cut on its pin layers (M5 for a bank, M3 and M5 for the tracker) and also
a front, counted in the vertical tracks of the facing region over the same span, where the lines
that rise past the edge count too. Under these rules the plan of csp_top-grt-17 is refused, with 24
faults on M6 over its banks (``bus-plan-case``, ``tests/cases/top_two_by_two_plan.toml``), where
the first count passed it at 57%.

The plan is ``flow/csp_top/bus_plan.toml``. ``make bus-plan`` (``scripts/bus_plan.py``) reads the
partition and top port buses from the synthesised netlist, fails when one of them has no planned
route, when a bus crosses a cut where the count takes none of its layers, or when a cut stands
above 70%, and prints the cut table. Positions are core microns from the south-west corner. The
vertical cuts W (x 145.0) and E (x 422.5) stand just west and east of the centre group, over the
control ends of banks 0 and 3, and C (x 283.8) through its middle, where the tracker leaves only
the spine and the strips. TW (x 216.5) and TE (x 351.1) cross the spine at the west and east ends
of the tracker's south line pins, where everything that the centre group sends west or east leaves
it. V0 (x 130.0) and V3 (x 437.5) cross the spine over the inner ends of
banks 0 and 3. H1 crosses the tracker's row at y 270.0, and H0 the bank row at y 80.0 over the inner
ends of banks 1 and 2, where the engine lines rise.

.. csv-table:: Buses of the top (b = 0 to 3 for the banks)
   :header: "Bus", "Wires", "From", "To", "Layers and region", "Cuts crossed"

   "bank b, bits 255:0 and 511:256 (``req_data``, ``rsp_data``)", "512 each", "bank b pins", "request register b and mux b, pair stage", "M5 at the pins, up into the spine, along it", "pin edge and its front; V0 or V3 for banks 0 and 3; W or E as below"
   "bank b control (request and response headers, room, inject, clock)", "118", "bank b pins", "request register b, arbiter b, router", "spine", "pin edge; W or E for banks 0 and 3, a third across V0 or V3"
   "banks 0 and 1, scan, reset and status", "23 each", "bank pins", "west region and edge", "spine", "pin edge; V0 (bank 0), W and V0 in the west region (bank 1)"
   "banks 2 and 3, scan", "18 each", "bank pins", "east edge", "spine", "pin edge, V3; E (bank 2)"
   "banks 2 and 3, reset and status", "5 each", "bank pins", "west region", "spine", "pin edge, W; E (bank 3)"
   "tracker fill and snoop lines (``fill_data``, ``snp_data``)", "512 each", "host_rx, tracker", "tracker, snoop unit", "host strip, straight down and up", "north pin edge"
   "tracker install header", "47", "tracker north edge", "bank arbiters", "M7 down over the tracker", "north control edge, H1, south control front"
   "tracker snoop match, prefetch and host control", "89, 72", "ingress, tracker", "tracker, host_rx, host_tx, snoop unit", "host strip", "north control edge"
   "tracker install, response and engine fill lines", "512 each", "tracker, line select", "request muxes, tracker, return slots", "centre group, straight down and up", "south pin edge"
   "tracker south control", "130", "tracker south edge", "``csp_eng_if``, router, ``csp_mem_wr``", "centre group", "south control edge"
   "tracker reset and status, scan and clock", "8, 19", "tracker south edge", "west region, east edge", "spine", "south control edge; W, or E and V3"
   "host inbound and outbound lines", "512 each", "north edge, host_tx", "host_rx, north edge", "host strip, bit by bit over the tracker's north line pins", ""
   "host inbound and outbound headers", "86, 88", "north edge beside the lines", "host_rx, host_tx", "host strip", "W or E"
   "engine request and response lines, headers", "512 each, 61", "south edge, ``csp_eng_if``", "``csp_eng_if``, south edge", "M7 over the inner ends of banks 1 and 2", "H0; the fronts of banks 1 and 2 (high half and control)"
   "memory write and AXI4-Lite ports", "654, 108", "west edge", "memory port registers, ``csp_cfg``", "west region", ""
   "clock, resets and test ports", "101", "north edge beside the tracker (``clk``), west and east edges", "trunk, synchronisers, chains", "west and east regions", ""
   "flit line (``flit_*``)", "573", "host_rx", "ingress", "M7 down over the tracker's line pins", "north line front, H1, south line front"
   "ingress head, engine requests (``ingress_*``, ``engine_*``)", "573, 562", "ingress, ``csp_eng_if``", "request muxes", "centre group", ""
   "request muxes to request registers (``grant_req_*``)", "4 x 566", "request mux b", "request register b", "spine", "counted with bank b's halves"
   "shared line to the snoop unit", "524", "line select", "snoop unit", "M7 up over the tracker's line pins", "south line front, H1, north line front"
   "shared line to the engine port", "521", "line select", "return slots", "centre group", ""
   "shared line to the memory write buffer", "557", "line select", "memory write buffer", "spine, west", "W"
   "memory write line (head line, valid, move and pending flags)", "562", "memory write buffer", "memory port registers", "spine, west", "V0"
   "memory write responses and room", "13", "memory port registers", "``csp_mem_wr``, room register", "spine", "V0, W"
   "snoop head (``snoop_head_*``)", "532", "snoop unit", "host_tx", "host strip, side by side", ""
   "host port and router handshakes, credits and sweep", "72, 3", "``csp_rsp_route``, ingress", "host_tx, host_rx, ``csp_eng_if``", "M7 over the tracker", "H1"
   "snoop and request addresses", "78", "snoop unit, host_tx", "``csp_mem_wr``", "host strip west, down the west region", "W"
   "inject mode, errors, region resets", "14", "west region", "banks' inject registers, regions", "spine", "V0, W"

Each pair stage stands over its inner bank's data pins, so an outer bank's response bits run to it
and one merged line per pair goes on to the centre group. Across W only bank 0's lines go east, to
the centre group and the pair stage, with the select's line west to the memory write buffer. E is
the mirror of W without that line. Across C, since the centre group is sliced by bit, half of each
bank's requests, half of each pair line and half of the select's line to the buffer cross. Across
TW cross bank 0's requests, its responses to the pair stage's bits east of TW, bank 1's requests to
its registers west of TW, the west pair line from its bits there and the select's line to the
buffer. TE is the mirror of TW without that line. On the final partitions bank 1's pins west of TW
hold bits 255:0 and 301:256 of each line, so 302 bits of the west pair line and 46 of bank 1's upper
requests cross TW, and 210 of bank 0's upper responses reach the pair stage's bits east of it. Bank
1's control pins, its arbiter and the tracker's south control pins stand east of TW, so of the
tracker's control only the memory write completions cross it.

.. csv-table:: Demand at each cut, from ``make bus-plan`` on the netlist of commit 5295c6d
   :header: "Cut", "Region", "Tracks", "Wires", "Share"

   "W", "spine", "3,496", "1,765", "50%"
   "W", "host strip, west region, engine strip", "1,063, 4,772 and 531", "78, 0 and 0", "7% and 0%"
   "C", "spine", "3,496", "2,126", "61%"
   "C", "host strip, engine strip", "1,063 and 531", "0", "0%"
   "E", "spine", "3,496", "1,184", "34%"
   "TW", "spine", "3,496", "2,056", "59%"
   "TE", "spine", "3,496", "1,486", "43%"
   "W, C, E", "over bank 0, the tracker, between banks 1 and 2, bank 3", "none counted", "0", ""
   "V0", "spine, west region", "3,496 and 4,772", "1,673 and 23", "48% and 0%"
   "V3", "spine, east region", "3,496 and 4,772", "1,101 and 0", "31% and 0%"
   "H1", "over the tracker", "2,100", "1,220", "58%"
   "H1", "west and east regions", "11,949 each", "0", "0%"
   "H0", "over bank 1 from W, over bank 2 to E", "947 each", "521 each", "55%"
   "bank pin edge, each half (50 um)", "M5", "967", "512", "53%"
   "in front of each half, banks 0 and 3, and the low halves of banks 1 and 2", "spine", "2,813", "512", "18%"
   "in front of the high halves of banks 1 and 2", "spine", "2,813", "839", "30%"
   "bank pin edge, control (20.8 um)", "M5", "402", "141", "35%"
   "in front of the control of banks 1 and 2 (0 and 3)", "spine", "1,170", "309 (141)", "26% (12%)"
   "tracker north edge, lines (112.35 um) and its front", "M3 and M5, host strip", "5,295 and 6,323", "1,024 and 2,121", "19% and 34%"
   "tracker south edge, lines (112.35 um) and its front", "M3 and M5, spine", "5,295 and 6,323", "1,536 and 2,633", "29% and 42%"
   "tracker control edges (27.1 um) and their fronts", "M3 and M5, host strip and spine", "1,277 and 1,525", "208 and 204 at most", "16% and 14% at most"

The fullest cut is C, 2,126 wires (61%) through the middle of the centre group. TW carries 2,056
(59%) at the west end of the tracker's line pins: bank 0's requests and responses, bank 1's requests
from west of TW, the west pair line from its bits west of TW and the select's line to the memory
write buffer. TE carries 1,486 (43%). The plan put 2,173 wires across TW and 1,595 across TE
before, since it took bank 1's control and half the tracker's south control across TW and stood at
the ends of the previous tracker's pins. With the centre
group under the tracker alone, W stood at 2,070 wires (59%) with the response lines of banks 0 and 1
merged, and 2,374 before the pair stages. Over the tracker 1,220 wires cross at 58%: the
flit line, the shared line to the snoop unit, the install header and the host handshakes. The
engine lines fill 55% of M7 over the inner ends of banks 1 and 2.

The floorplan was tried on global placement, by a global route of 3_3_place_gp.odb before the tree
(``make grt-placed-csp_top``, csp_top-grt-18 to csp_top-grt-23 and csp_top-grt-25 to -34), and once
through the tree (csp_top-grt-24). Each trial moved a unit that the overflow showed in the wrong
place. The fences of the centre group, the ingress and the host port hold registers and the logic in
front of them, and every other cell stays outside a fence, so a fence's own first stages stood
beside it until the centre fence took its fan-in (csp_top-grt-22, csp_top-grt-23), and its engine
cells stood in the clear band under the tracker until it took the fan-in of the engine's registers
and response pins too (csp_top-grt-26). On the final partitions the floorplan of csp_top-grt-27 fell
to 618 at the twelfth iteration and rose again, with 2,819 nets across TW on the placement, 440 of
the overflow in the spine (csp_top-grt-28). With the centre group and the ingress in one fence under
the span of the line pins the spine's overflow fell to 71 at the eleventh iteration, but only with
the memory write buffer unfenced, whose lines then overflowed over the tracker (csp_top-grt-33), and
its fence beside the shared fence diverged in global placement (csp_top-grt-30 to -32, -34), so the
flow keeps csp_top-grt-27's fences. Through the tree on the final partitions that floorplan first
overflowed over banks 1 and 2, where the engine ports' input buffers filled the channel between
them (csp_top-grt-40); with no rows in the channels it levelled at about 3,800, at TW and along the
line between the ingress and centre fences, which every line from the centre group to a bank crosses
(csp_top-grt-41). With the ingress over the centre group and both filled to 40% that line keeps 171
(csp_top-grt-44), and with a tenth of M4 and M5 in global routing's reserve the horizontal column
under the tracker's west end fell to 1,087 after twelve iterations (csp_top-grt-51). No global route
has yet finished without overflow.

Outlines
~~~~~~~~

Utilisation is counted as the placer sees a macro partition: standard-cell area, fill and tap cells
aside, over the placeable core, which is the core less the macros and their keep-out halos. A halo
counts 2.16 um beside a vertical macro edge and 1.08 um beside a horizontal one, clipped to the core
and counted once where two overlap. The routed bank must reach 52% and stay below 53.5%, and the
tracker 54% and below 55.5% (``check-utilisation-LEVEL``). The first outlines counted the halos as
placeable, so 52% within 16,800 um2 asked about 64% of the bank's placeable area, and none of three
floorplans routed (csp_bank-grt-15 to -17). Each outline is now derived at its target from the cell
area of an earlier routed or clock-tree layout, and its die stays within the specification's
18,300 um2 for the bank and 13,850 um2 for the tracker. The bank's comes from csp_bank-route-8, whose
tree built to the gate copies needed fewer hold buffers, and leaves room for the cells of revision B.

.. csv-table::
   :header: "Level", "Macros and halos (um2)", "Cells (um2)", "Core (um)", "Placeable (um2)", "Utilisation", "Die (um2)"

   "``csp_bank``", "6,681 and 1,666", "4,872 (csp_bank-route-8)", "127.44 x 138.24", "9,270", "52.6%", "17,905"
   "``csp_tracker``", "3,112 and 282", "5,277 (csp_tracker-route-7)", "136.728 x 95.85", "9,711", "54.3%", "13,358"
   "``csp_top``", "the partitions", "", "567.54 x 339.66", "", "", "194,735"

The same count on the first round's layouts gives 52.7% for csp_bank-route-5 (4,961 of 9,419 um2,
its routed database as csp_bank-eco-2 kept it), 53.4% for csp_bank-route-6 (5,035 of 9,431 um2) and
49.4% for csp_tracker-grt-4 after its tree (5,518 of 11,161 um2). The tracker's outline with one
install line is derived from its own cells after the tree and the growth that global route's repairs
added on csp_tracker-route-6 (140 um2).

Bank
~~~~

The data macros stand in a row along the south edge with their pin edges facing two logic
channels, each shared by two macros. From west to east the bank holds data macro 0 (MY, pins
east), channel A, macro 1 (R0, pins west) back to back with macro 2 (MY, pins east), channel B,
macro 3 (R0, pins west), the control region, and a column at the east edge with the check-bit
macro and the tag macro (R0, pins west toward the control). Channel A holds the low half of the line
and channel B the high half. Macro pins are all on one vertical M4 edge, so only R0, MX, MY and R180
are allowed.

The macros block M1 to M4 and the bank may not use M6, so nothing crosses the macro row east to
west: over it only M5 runs, north to south. The request and response pins of bits [255:0] therefore
stand on M5 on the north edge above channel A, and those of bits [511:256] above channel B, and a
band along the north edge carries every wire between the channels and the control region and holds
the port registers (design review, R9). A band along the south edge takes the wires that run low in
the core. With 40 rows the bank's global route overflowed over the macros (csp_bank-grt-1); with
160 rows north and 40 south it routed with an overflow of 116 at 44.8% (csp_bank-route-5).
Banks no taller than about 126 um for a compact top did not route: bands of 90 and 36 rows
overflowed by 28,382 (csp_bank-grt-15), the control column moved between the macro pairs by
37,984 (csp_bank-grt-16), wider channels with bands of 78 and 26 rows by 20,571 (csp_bank-grt-17),
and bands of 112 and 40 rows by 2,392, 2,306 of them horizontal over the macro row
(csp_bank-route-6). The bank therefore keeps the height of csp_bank-route-5. About 1,100 nets cross
the macro row east to west at its middle (counted on csp_bank-route-6's placement: 646, 868, 1,109
and 926 at data macros 0 to 3), against about 1,650 horizontal tracks on M2 and M4 in 54 um of bands
and about 1,250 in the 41 um of csp_bank-route-6, so the bands stay at 160 and 40 rows and the
channels at about 16.6 um. Each half's 512 line pins spread over 50 um of the north edge on M5, clear
of the straps' tracks, which puts them on 54% of its free tracks.

Tracker
~~~~~~~

The two buffer macros stand one above the other along the west edge (MY, pins facing east toward the
logic), taking 33.25 x 93.6 um (design review, R12) and setting the tracker's height. The lower
macro holds the low 256 bits of every line and the upper one the high bits. Each 512-bit port stands
whole on the edge that faces its other end at the top, on M3 and M5, interleaved bit by bit over the
whole edge, on M5 over the macros and on M3 and M5 east of them: fills and snoop data on the north
edge toward the host strip, and bank responses, engine fill data and the install line
(``ins_data_south``) on the south edge toward the centre region and the engine strip. The control
pins stand among the line pins, host-side control on the north edge and the rest, the install header
among them, on the south edge. The clock pin stands on the south edge under the middle of the logic,
where the tree's root is placed: over the lower buffer macro it was 111 um of wire from the root, and
the clock took 64 ps at the slow corner to reach the root buffer (csp_tracker-route-6). A second copy of the install line (``ins_data``) stood on the north edge for
the north bank row. One register drove both copies and missed its output budget by 50.0 ps at the
north pin (``ins_data[85]``, sign-off ``--only`` on csp_tracker-route-6), and with every bank in one
row south of the tracker the north copy had no load, so it was removed with its 512 pins. Over 75 um
east of the macros the line pins overflowed the global route under the north edge by 1,205
(csp_tracker-grt-2), over nine tenths of that length the overflow spread with them
(csp_tracker-grt-3), and with control in the east fifth the engine tag lookups and their hold
buffers gathered under it and overflowed every layer at the south-east corner (csp_tracker-grt-5).
The pins took 30% and 31% of 5,585 free tracks on the south and north edges, and the tracker's
global route had no overflow (csp_tracker-route-6, with both copies of the install line). On the
narrower core of csp_tracker-route-7 they take 33% and 22% of 5,343. With each
bus split by half over both edges (csp_tracker-gp-2) the top's global route overflowed over the
tracker's column (csp_top-grt-2), since only M7 crosses it, so the tracker's own route carries the
halves instead.

Layers
~~~~~~

.. csv-table::
   :header: "Level", "Signal routing", "Signal pins", "Supply"

   "``csp_bank``", "M1 to M5", "M5, north edge", "M1 and M2 rails, M3 and M5 straps, supply pins on M5"
   "``csp_tracker``", "M1 to M6", "M3 and M5, north and south", "M1 and M2 rails, M3, M5 and M6 straps, supply pins on M6"
   "``csp_top``", "M1 to M7", "M5 on the north and south edges, M4 on the west and east edges", "rails in its own regions, sparse M6 and M7 straps, M8 and M9 mesh"

Each level's routed layout goes through an ECO stage before its GDS is written: its parasitics are
extracted, slew, capacitance, setup and hold are repaired against them with every unchanged cell
held in place, and every signal net is routed again from the updated guides. The bank's global
route keeps its overflow over the macros for detailed routing to take up, and its repair waits for
that stage.

Clock tree
----------

The clock pin stands on the north edge just west of the tracker. The top's tree is a trunk from a
hub at the spine's centre, under the tracker: its feed runs down beside the tracker to the hub, an
arm drops to just above the bank pins and runs west and east to the four bank clock pins, and a
branch reaches the tracker's clock pin on its south edge. A copy of the feed with arms along the
host strip and the spine carries the taps of the top's own registers and the divider, and each
partition builds its own tree. SRAM clock pins join the register tree. Insertion is limited to 590 ps from
``clk`` to any flop or SRAM clock pin and 700 ps in the ``cfg_clk`` domain, and skew to 100 ps
across the block.

.. csv-table::
   :header: "Segment", "Insertion budget", "Skew budget"

   "top trunk, pin to partition clock pins and strip leaves", "300 ps", "50 ps"
   "partition tree, clock pin to leaves", "250 ps", "50 ps"
   "``clk`` total", "550 ps against 590 ps", "100 ps"
   "``cfg_clk``, pin through the gate to its leaves", "balanced to the ``clk`` leaves, 550 ps against 700 ps", "100 ps to the ``clk`` leaves"

All four banks are one layout, so their insertion is identical, and the trunk balances the
tracker and the strips to it. The ``cfg_clk`` leaves are balanced to the ``clk`` leaves rather
than made as short as possible, because paths between the two domains are timed as synchronous
paths.

Synthesis gives each register enable one clock gate, which may clock several hundred registers
across a partition, and the tree builder hangs gates on a tree of their own with a deeper tree below
each: in the bank, gated registers were clocked up to 350 ps after free ones. The flow therefore
splits each gate into copies of at most 24 registers (``ICGx4``), each at its group's centre, takes
the registers off their gates while the tree is built, and afterwards puts each copy on the leaf
that clocks most of its registers. SRAM clock pins join the nearest leaf of the ungated tree, since
a leaf behind a gate would hold back the macro's edges. In the routed tracker this leaves 353 ps of
insertion and 176 ps of skew (csp_tracker-route-2), against the budgets above, and the leaves behind
the gate copies reach 156 ps of slew at the typical corner, against sign-off's 60 ps.

In the bank, copies hung on the built tree's leaves or on the nets above them loaded nets that the
tree builder never saw (up to 46 pins and 99 fF), so the registers behind them were clocked up to
180 ps after free ones and missed hold from the input ports by up to 107 ps (csp_bank-route-7). The
bank's tree is therefore built to the gate copies' clock pins alone, with the registers off their
copies and the free registers on BUFx8 buffers of their own, which then join the nearest net that
drives copies (``CLOCK_GATE_TAP = sink``). With placement parasitics this gives 229.5 to 295.1 ps,
against 251.1 to 424.6 ps before (csp_bank-cts-3). About 100 ps of it go before the first branch,
from the clock pin on the north edge to the root buffer and through it, so the bank's 250 ps needs
a clock pin nearer the core's middle or one buffer level fewer. Timing repair after the tree leaves
the tree's buffers alone and uses no SLVT register or gate.

Power grid
----------

Each partition has M1 and M2 rails under the rows, M3 and M5 straps, and supply pins on its highest
supply layer. The top has an M8 and M9 mesh of 1.6 um straps at 5.4 um pitch, fed at the modelled
bump pads given in Integration notes, Power. Below it, over the strips, the spine and the tracker, M6
pairs at 10.8 um and M7 pairs of 0.544 um at 21.6 um leave most of those layers' tracks to the buses.
Over a bank the top routes nothing on M6 and only the engine lines on M7, so each bank has a grid of
its own: M6 pairs at a 24th of its height (5.805 um), one across the south ends of its supply pins
and one across their middles, and an M7 pair over every pin pair, except under the engine pins,
where M7 keeps the top's 21.6 um. The top's rows stop 1.08 um from each partition, so that every rail
meets an M5 strap. Macros connect through their M4 supply pins to the M5 straps.

The static IR-drop limit of 3% per rail is 18.9 mV at 0.63 V. It is shared as 2% (12.6 mV) in the
top, from the bumps to the partition supply pins, and 1% (6.3 mV) inside each partition, from its
supply pins to any cell or macro. Macro power for the analysis is 3 mW for each ``fakeram_256x128``,
2 mW for each ``fakeram_256x64`` and ``fakeram7_64x256``, and 1 mW for each ``fakeram7_128x64``,
which is 15 mW for each bank, 4 mW for the tracker and 64 mW in all. Cell power comes from the
activity of the testbench's workload run.

Timing budgets between levels
-----------------------------

Every partition port is registered inside the partition, except clock, scan and the registered
synchronous reset, so each path across the top runs from a flop in one level to a flop in another
with only wire, repeaters and the top's arbitration in between. A cycle of 1,176 ps is shared as
follows, with the skew limit set aside.

.. csv-table::
   :header: "Path", "Source level", "Top", "Destination level", "Reserved"

   "partition to partition", "300 ps", "441 ps", "300 ps", "35 ps uncertainty, 100 ps skew"
   "top to partition", "top, 741 ps", "", "300 ps", "35 ps, 100 ps"
   "partition to top", "300 ps", "top, 741 ps", "", "35 ps, 100 ps"

The partitions' input and output delays are derived from this table in their own constraints and
checked by flat timing across the hierarchy. One input is an exception. A bank request that finds
the queue empty is looked up in the same cycle, so ``req_set`` runs from the pin to the tag macro
address and its 300 ps include the macro's 55 ps setup. SLVT cells are at most 35% of cells at
every level, and flops and clock buffers are RVT or LVT.

Revision B
----------

Revision B adds one reason to decline a stash. A stash that misses in a set whose two ways both
hold a line is also declined when an engine read of the same set waits in the bank's request queue
in the stash's lookup cycle k. Its line goes to memory like that of any declined stash, and the
waiting read still finds both lines of the set. Everything else, including the install rules, is
as in the base revision.

Decline rule
~~~~~~~~~~~~

A queued request waits from the cycle after it is written into the queue until its own tag read.
Requests leave the waiting part of the queue in order, so every waiting request is behind the
stash. The table lists the requests that can be in the bank at cycle k.

.. csv-table::
   :header: "Request at cycle k", "Counts"

   "engine read of the stash's set, written into the queue before k and not yet issued", "yes"
   "engine read of the set on the request port in k, written into the queue at the end of k", "no"
   "engine read ahead of the stash, in the decision stage or with its response registered in k", "no"
   "engine read of another set", "no"
   "engine write, prefetch, snoop, install or stash of the set", "no"

The read's tag is not compared, which would take 29 bits for each entry, so a read of the line in
the other way, or of a line that is not in the set, declines the stash as well. A stash that hits,
or that finds a way empty (also by a parity error), is accepted as in the base revision, and a set
with both ways in M declines it as before. A declined stash leaves the round-robin bit as it is.

No request is issued in cycle k, since an updating lookup owns the tag port at the end of its
cycle, so no read leaves the waiting part of the queue during the decision. When the stage ahead
holds the lookup, the decision counts at the cycle in which it is registered, and reads that entered
during the held cycles count.

A read on the port in cycle k is left out on purpose. Counting it would bring the request port into
the decision beside the tag macro, and it would still leave the read of cycle k+1 to miss.

Hardware
~~~~~~~~

``csp_bank_queue`` marks entry i as waiting when (i - ``issue``) mod 8 is less than the number of
queued requests behind the decision stage and the lookup. For each waiting entry it compares the
kept op with engine read and the kept set with ``lookup_set``, and the OR of the eight results
(``read_waiting``) goes to ``csp_bank_lookup``, where the stash's placement also needs the term "not
both ways valid, or no read waiting". Every input of the compare is a flop, so the result, about ten
gates deep, is ready before the tag compare's and joins the decision at its last gate. No register
is added. Mapped alone with Yosys to the kit's RVT cells, as an estimate, the eight set compares
take about 96 cells and the waiting mask and op decode about 55, against the 100 gates and two flops
first estimated. A version with a read flag in each entry took 130 cells, eight of them flops, which
would have to join the routed bank's clock tree and scan chains.

The routed bank needs no flop either. The two flops of the first estimate are not needed, because the
compare reads registers that the queue and the lookup keep already: each entry's op and set,
``issue``, the count and ``lookup_set``. Computed from ``eco/revb.patch`` on the final base bank
csp_bank-eco-3, the patch is 167 gates and no flop (run csp_bank-revb-2). It enters the decision at
one pin of the stash's placement term, which puts both changed registers (``stage_line`` and
``stage_type[0]``) right. Repair of its nets on the extracted layout added two buffers and took
three base cells to SLVT, so the ECO adds or moves 172 cells by ``make eco-disturbance`` and 171 by
sign-off's frozen check, against the 200 allowed. On the earlier base csp_bank-route-8 the same
patch was 166 gates (csp_bank-revb-1).

Build and sign-off
~~~~~~~~~~~~~~~~~~

The RTL and testbench changes are one patch, ``eco/revb.patch``, which ``make revb-sources``
applies to a copy of ``rtl/`` and ``tb/`` in ``build/revb``, beside copies of the design files that
name the copy and run every bench test with ``+revision=B``. ``rtl/`` stays the frozen base, so
make rebuilds the base database from it. The change on the layout is an ECO script on the routed
bank partition database, proved equivalent to the patched RTL. It adds or moves at most 200 cells,
all in the bank, and keeps tracker and top placement and the clock tree frozen. Revision B is
signed off as the variant ``revb`` of the bank and the top (``-D variant=revb``, runs
``csp_bank-revb`` and ``csp_top-revb``), with the base's limits and a ``[frozen]`` table against
the base's final databases. ``make signoff`` builds both after the base levels (``make eco-revb``,
``make final-csp_top-revb``) and runs sign-off on both variants. The tracker is the same in both
revisions.

Verification
~~~~~~~~~~~~

The reference model takes ``revision="B"``. The testbench's victim run sends each of the cases
below to bank 0, in a set that holds two clean lines, with an engine request timed against a stash
of a third line of the set, and expects the base's outcome or, with ``+revision=B``, revision B's.
Every other run behaves as in the base, except that a decline beside an engine read of the set is
allowed in revision B. The random runs (seeds 1 and 2) first gave no such decline; on the sources
of commit 08cda73 the run with seed 2 declines two stashes beside an engine read, which the rule
allows (csp_bank-revb-bench-1). The victim run stays the rule's directed test. ``make bench-revb-case`` shows that the victim run refuses revision B without
its rule and with a rule that also counts the read in the decision stage (both refused at commit
d243b1a, in the read waiting and read leaving cases).

.. csv-table::
   :header: "Case", "Engine request", "Base", "Revision B"

   "read waiting", "read of the set, enters the queue behind the stash, which a stash to another set holds back a cycle", "accept, 8 cycles", "decline, 9 cycles, and the read hits"
   "read leaving", "read of the set, looked up the cycle before the stash, response registered in the stash's lookup cycle", "accept, 8 cycles", "accept, 8 cycles"
   "read entering", "read of the set, on the request port in the stash's lookup cycle", "accept, 7 cycles", "accept, 7 cycles"
   "other set waiting", "read of another set, waiting", "accept, 8 cycles", "accept, 8 cycles"
   "write waiting", "engine write of the set, waiting", "accept, 8 cycles", "accept, 8 cycles"

Cycles count from the stash's request flit on the pins to its response on the pins. The base
figures come from the victim run of sign-off's bench for ``csp_bank``, and revision B's from that
for ``csp_top-revb`` (both at commit fa86b18), where every run of the bench passed.
