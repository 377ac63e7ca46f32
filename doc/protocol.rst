Protocol models
===============

The coherence protocol of Bradawl-CSP and the tag pipeline of its banks are checked with two
Murphi models, run by Rumur. ``protocol/csp_messages.m`` models the messages between the host,
the ingress, one bank, the tracker and the memory write port. ``protocol/csp_pipeline.m``
models one bank's request port, queue, tag pipeline and response register cycle by cycle,
with the tracker entries that feed it installs. Both are written at the smallest size at which
requests to one line or one set collide. Each rule that the block or the host must keep is a
constant in the model, so that a run with the rule turned off shows the trace that the rule
removes.

Running the models
------------------

``make model`` calls ``make -C protocol model``, which generates each verifier with ``rumur
--threads 2 --deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs
it under ``timeout 300``. It needs Rumur (Debian package ``rumur``) and a C compiler that accepts
``-mcx16`` (x86-64), which gives the verifiers' 16-byte compare-and-swap a single instruction.
The target fails on any error, on a deadlock and on a run longer than five minutes. Binaries and
logs go to ``build/protocol/``. ``make -C protocol clean`` removes the build directory.

.. csv-table:: Runs of ``make model`` on the models of commit 5d8f7ea
   :header: "Model", "States", "Rules fired", "Time"
   :widths: 25, 20, 20, 15

   "``csp_messages``", "5,518,143", "20,918,714", "99 s"
   "``csp_pipeline``", "5,119,676", "16,770,862", "245 s"

Times are wall-clock times with Rumur 2025.02.02 and two threads on a shared 15-core machine,
beside a bench run. Neither run reports an error, a deadlock or a failed liveness property. The
pipeline run took 82% of the five-minute limit (164 s, or 55%, on a quieter machine with the same
model at commit 2f84424).

``make -C protocol counterexamples`` builds one copy of a model per rule, with that rule's
constant set to false, and fails unless every copy finds an error. Four copies change more than
their constant:

* ``PREFETCH_DROP`` also turns ``PREFETCH_MATCH`` off and deepens the ingress queue to 2.
* ``RETURN_SLOT`` sets ``ENGINE_STALLS``, an engine that never takes its responses.
* ``ENTRY_BEFORE_BANK`` deepens the bank queue to 3. ``ENG_MATCH`` stays on, because with it
  off the first error found is that of ``ENG_MATCH``. On the models of commit 2f84424, turning
  ``ENTRY_BEFORE_BANK`` off at the main size finds no error (3,302,567 states), and the full
  model with a bank queue of 3 finds none either (3,937,933 states in 49 s).
* ``R1_STALL`` also drops the invariant that a lookup decides on the word it will overwrite,
  which would otherwise stop the run before the dirty line is lost.

Message model
-------------

Scope
~~~~~

The host is the home agent and memory of the modelled lines. It keeps a directory entry for
the block (I, S or owner), writes lines itself, stashes them clean or dirty, sends prefetches
and the three snoops, and answers read-shared and own-without-data requests with a GO and, for
read-shared, a fill. It may stash a line whose upgrade it has granted, dirty, or clean while it
does not record the block as owner, since a clean stash carries memory's line. GO and fill travel on independent channels and arrive in either order, as
do snoop responses and their data. The engine issues one read or write at a time.

Inside the block the model has the ingress queue, one bank with its queue (one slot kept for
installs), the tracker entries with their transient buffer answers and an install record per
entry, one ``csp_snoop`` slot with its merge, the ``csp_mem_wr`` in-flight table with write
responses that return in any order, the engine return slot, and the start-up credit exchange.
A message that its receiver does not expect in its present state is an error.

Size
~~~~

.. csv-table::
   :header: "Item", "Size"
   :widths: 45, 20

   "lines, all in one set", "2"
   "free ways in that set", "1"
   "tracker entries", "2"
   "ingress queue", "1"
   "bank queue, including the install slot", "2"
   "memory write table", "2"
   "D2H response and data channels", "1 each"
   "``csp_snoop`` slots", "1"
   "engine requests outstanding, return slots", "1, 1"
   "writes per line (versions 0 and 1)", "1"
   "host and engine operations per run", "6"

The set's other way is taken to hold a dirty line of a third address that is never touched,
so that declines and refused installs occur with two lines.

Properties
~~~~~~~~~~

.. csv-table::
   :header: "Property", "Check"
   :widths: 25, 75

   "ownership", "When the host records the block as I, the block holds no valid copy, no install in the bank queue and no entry that will install one. When it records S, none of these holds the line in E or M. Each way holds a different line."
   "data", "Each line's newest version is held somewhere: memory, a valid way, a stash or install in a queue, a live entry, a memory write or forwarded snoop data. Memory is current whenever the host does not record the block as owner, and a memory write never replaces a newer version."
   "order", "An engine read hit returns the newest version, or the one before a stash of the line that is still behind the read in the ingress or the bank queue. An engine read never returns a version older than one it has already seen or written. A snoop answered without data leaves memory at least as new as the line was when the snoop was sent, and forwarded data is at least that new."
   "deadlock", "With the six operations spent, every reachable state either can move or is quiet, with every queue, entry, install record, channel and table empty and the host idle."

Left out
~~~~~~~~

The model leaves out the other three banks, the round-robin arbitration between ingress and
engine, credits as counters (a channel's depth stands for its credits), GO-error from the host
except as the answer described below, the E grant to a read-shared (the host grants S), SEC-DED
and parity errors, and resets after start-up. A fill still needs a data credit, which each stash
holds while it is in the ingress, so a fill arrives only while the ingress holds fewer stashes
than its depth. Timing is abstract. The tracker match is evaluated when a snoop or a stash enters
the bank queue, and a waiting snoop is answered in the same step as the fill that completes its
entry. The cycle in which the RTL withholds an install
from a stash's bank has no counterpart, since the install and the stash enter the bank queue in
separate steps. Since the host grants a read-shared S only, the owned install of a read-shared
that a stash meets before its GO and fill is not checked. With one write per line the host cannot
stash a line after an engine write's GO, so an own-without-data install that a stash cancels is not
checked either, and the bench's ``collision_install_then_stash`` is its only test.

The model does not have the rule that a read-shared waits for a stash of its line that is not yet
answered by its bank (Interface, Ordering and collisions, stash and upgrade), and the pipeline model
below has no upgrades. A declined line enters the model's memory write table in the step in which
the bank declines it, and the tracker's upgrade of the line checks only that table, so an upgrade
may be issued while a dirty stash of its line waits in the ingress or the bank queue. The model's
host answers such a read-shared as one for a line it records as owned by the block. The RTL holds
the read-shared in ``csp_host_tx`` (the plan, Stashes before their bank's answer), and only the
bench checks it.

The model does not write a refused owned S install to memory. In the RTL an engine write's
install that a snoop-data has demoted to S stays owned (install attribute 00), and when the bank
refuses it, it is written to memory and the engine write completes at the write response. In the
model such an install is dropped at the refusal and the engine write completes there, so the
extra memory write, its hold on a later snoop of the line and the wait of the entry's next
install behind it are not checked.

Pipeline model
--------------

Scope
~~~~~

One transition is one clock cycle. In each cycle the arbiter sends at most one request,
chosen from an install (which has priority), a dirty stash, a snoop-invalidate or snoop-data,
or an engine read or write, as the registered ``req_room`` and ``req_room_install`` flags of
that cycle allow. The consumers raise ``rsp_ready`` or not in each cycle. The bank registers
the request, queues it or sends it straight to the lookup when the queue is empty, reads the
tag macro at the edge that starts cycle k, decides in cycle k, writes the whole set word at
the edge that starts k+1 and loads the response register at the end of k+1. A state-changing
request blocks the read at the edge of its write. A stall in the response register holds the
lookup and write stages, and the macro's read data stays valid while they are held.

The tracker entry is freed in the cycle its install is sent and may send a new engine request
at once. Its next install waits for the result of the last.

A ghost copy of the set is updated in the order in which requests enter the request port, and
each request carries the answer the ghost gave it. Every answer that leaves the response
register must equal that in-order answer, which checks R1 and R3 of the design review at the
bank. Any write that turns a way holding a dirty line into another line or into I, other than
by a snoop-invalidate, is an error (R2). A request that finds its queue full, a non-install
request that takes the install slot, a lookup result for an entry that is not in its lookup and
an install result for an entry with no install outstanding are errors. A liveness property
requires that every request and install can still complete from every reachable state.

Size
~~~~

One set of two ways, three lines, a bank queue of two (one kept for installs), one tracker
entry, and at most four requests in the request register, queue, lookup, write and response
stages together.

Left out
~~~~~~~~

Clean stashes and snoop-current are left out (a dirty stash and snoop-data exercise the same
timing), as are prefetch lookups (the same timing as an engine read), the data and check-bit
macros, error injection, the sweep, and more than one set. The ghost copy checks the tag state
and answers, not the data.

Rules
-----

The models rest on these rules. Each must stand in the specification, and the constant that
turns it off in the model is given.

.. csv-table::
   :header: "Rule", "Constant"
   :widths: 85, 15

   "An engine request waits while its line matches a live tracker entry, including one in LOOKUP.", "``ENG_MATCH``"
   "A prefetch whose line matches a live tracker entry is dropped, like one that finds no free entry.", "``PREFETCH_MATCH``"
   "A prefetch that finds no free tracker entry is dropped.", "``PREFETCH_DROP``"
   "Every engine request takes its tracker entry before it enters the bank.", "``ENTRY_BEFORE_BANK``"
   "An engine read is admitted only with a return slot reserved for it.", "``RETURN_SLOT``"
   "The snoop answer is chosen by the matching entry's progress. In LOOKUP or before its GO the bank answers. After the GO the snoop waits while the fill is missing, and the buffer answers once the data is complete. An entry whose install has entered the bank queue ahead of the snoop is free and no longer matches, so the bank answers after the install. A snoop behind a refused owned install is held by the memory write table, not by the entry.", "``SNOOP_BY_PROGRESS``"
   "A waiting snoop's bank answer leaves its bank at once, and a forwarded line is kept in ``csp_snoop`` until the response is sent, so no bank waits for a fill.", "``SNOOP_LINE_KEPT``"
   "``csp_snoop`` sends a snoop response only when its line is not in the memory write table. The check is made when the response is sent, because a stash ahead of the snoop in the bank queue can be declined after the snoop has left the ingress.", "``MEMWR_HOLD``"
   "``csp_mem_wr`` issues no write to a line while an earlier write to that line waits for its write response.", "``MEMWR_ORDER``"
   "The merged snoop response carries the higher of the bank's and the buffer's states. Its data is the buffer's line when the buffer answers M, otherwise the bank's line when the bank held M. When both hold M the buffer's line is the newer one.", "``MERGE_BOTH``"
   "The host returns its initial D2H credits only after the block's first credit pulse.", "``CREDIT_AFTER_BLOCK``"
   "A snoop to a line never passes a GO for that line on the host link.", "``SNOOP_BEHIND_GO``"
   "The host answers a read-shared for a line that it records as owned by the block with GO-error and the memory line. The entry completes without an install, and a waiting engine read gets the fill.", "``OWNER_READ_GO_I``"
   "The host sends no GO for a line while its stash or snoop of that line waits for the block's response. GOs for other lines are not held back.", "``HOST_WAITS_PER_LINE``"
   "A stash is compared with the tracker entries of its line as it enters the bank queue. An entry that has its GO, or a read-shared entry its fill, installs nothing, and a read-shared entry with neither drops a clean install.", "``STASH_MATCH``"
   "A state-changing request's tag write blocks the tag read at the same edge, so the next lookup in the bank is no earlier than k+2.", "``R1_STALL``"
   "An install into a set whose both ways hold dirty lines, when its own line is absent, is refused.", "``R2_REFUSE``"
   "``req_room`` and ``req_room_install`` count the queue, the request register and the request that may be sent in the cycle they are valid.", "``ROOM_COUNTS_FLIGHT``"

These further decisions are fixed in the models without a constant.

* An install carries an overwrite flag apart from its state. The flag is set for an engine
  write's line and stays set when a snoop-data has demoted the install to S, so that the
  newer line replaces an older copy in the bank. A clean install never replaces a present line.
* An entry with a waiting snoop answers it as its data completes, before it requests its
  install.
* An entry is freed as its install enters the bank queue. Its install record follows the
  install to the bank's result, or for a refused owned install to the write response, and an
  engine write completes there. The entry may be taken again at once, but its next install
  waits until the record is idle.
* After a stash decline or a refused owned install the host still records the block as owner.
  It learns that the line is in memory from a snoop answered I, which the block sends only
  after the write response.
* The bank's victim choice is a way holding the line, then an invalid way, then the only clean
  way. With both ways clean the round-robin bit chooses, and after a clean line is replaced it
  points at the other way.
* The macro's chip enable stays low while a decided request is held in the lookup stage, so
  that its write happens once, at the edge where it leaves the stage.

Counterexamples
---------------

Each trace below was found by a copy that ``make -C protocol counterexamples`` builds from the
models of commit 2f84424, or 5d8f7ea for ``STASH_MATCH``, with the rule turned off and the other
changes listed under Running the models. On the models of commit 5d8f7ea every copy again ends in
an error (8 min under load). Lines A and B are the modelled lines, and D is the dirty line that fills the other
way of the set. The error is the model's assertion or invariant that failed, or a deadlock. The
target took 2 min 45 s, mostly in compiling, and each copy found its error within 20 s. Rumur's
two threads race to the first error, so a copy can end in another trace, and with another state
count, from one run to the next. Where the runs ended in two different errors, both are given.

.. csv-table::
   :header: "Rule off", "Trace", "Error"
   :widths: 18, 62, 20

   "``ENG_MATCH``", "Engine read B misses (entry 1), gets GO-S and its fill, and waits to install. A clean stash of A is accepted and an engine write makes A dirty. Engine write B then misses (entry 2) and gets GO-M, and its install is refused and written to memory. A snoop-invalidate of A empties the way, entry 1 installs its older B, and an engine read of B hits it.", "engine read hits a stale copy"
   "``MEMWR_HOLD``", "Dirty stash B is accepted, dirty stash A is declined and goes to the memory write table. Snoop-invalidate A misses in the bank and is answered I before the write response.", "snoop answered without data while memory is stale"
   "``PREFETCH_DROP``", "An engine read of B and a prefetch of B take both entries and wait for their GOs. A second prefetch of B waits at the ingress head for an entry, and the host's stash of B waits behind it. The host holds the GOs for B until its stash is answered.", "deadlock"
   "``ENTRY_BEFORE_BANK``", "Prefetch B misses (entry 1). An engine write of A enters the bank queue without an entry, and a prefetch of A, which then finds no entry for A, takes entry 2 and queues behind it. The write misses at the queue head with no entry free. The host holds entry 1's GO until its stash of B is answered, and the stash cannot enter the queue, whose only free slot is kept for installs.", "deadlock"
   "``RETURN_SLOT``", "Engine write A misses and installs A. An engine read of A hits and fills the return slot, which the engine does not empty. A second engine read of A is admitted, hits with no slot free and holds the queue head, and a dirty stash of B waits behind it.", "deadlock"
   "``SNOOP_LINE_KEPT``", "Engine read B misses and a dirty stash of B is accepted. The host answers the read-shared with GO-error and snoop-invalidates B, which waits for the fill while its bank answer forwards B and holds the bank. A prefetch of A takes the bank queue's free place, and a clean stash of A waits in the ingress with the only data credit, so the fill cannot be sent (models of commit f29e1a7).", "deadlock"
   "``SNOOP_BY_PROGRESS``", "Engine write A misses and sends own-without-data. The host stashes A clean (accepted, E) and snoop-invalidates A. The snoop is answered from the entry before its GO, which cancels the install. GO-M arrives and the entry completes without an install, so the engine's line is lost.", "newest value held"
   "``CREDIT_AFTER_BLOCK``", "The host returns its D2H credits while the block is in reset, and the block never gets them. A stash then reaches the bank queue, and the bank cannot serve it because its response can never be sent.", "deadlock"
   "``MEMWR_ORDER``", "Dirty stash B is accepted into the way. The host stashes A clean, and engine write A misses. The stash is declined and written to memory. GO-M arrives, A's install is refused and A is written again. The second write's response returns first, and the older stash line lands last.", "memory write goes back to an older version"
   "``PREFETCH_MATCH``", "Engine write A misses (entry 1) and prefetch A misses (entry 2). The host grants S to the prefetch with memory data and M to the write, whose install puts A in the way. After a snoop-data of A, the install of a prefetch of B replaces the S copy, entry 2 then installs its older A, and an engine read hits it.", "engine read hits a stale copy"
   "``OWNER_READ_GO_I``", "Engine read A misses and sends read-shared. Dirty stash B is accepted into the way, and dirty stash A is then declined and written to memory. The host, which records the block as owner of A, grants S with the memory line from before the write, a snoop-invalidate of B empties the way, and the older A is installed, which a second engine read hits.", "engine read hits a stale copy"
   "``SNOOP_BEHIND_GO``", "A clean stash of A is accepted and then replaced by dirty stash B. Engine write A misses, and the host grants GO-M and then snoop-invalidates A. The snoop passes the GO, is answered I by the bank, and the host records I. The GO then arrives and the entry holds an M install of A.", "host record covers the device"
   "``MERGE_BOTH``", "Prefetch B misses and sends read-shared. Dirty stash B is accepted, and the host answers the read-shared with GO-error and the memory line. A snoop-invalidate of B finds the entry complete and takes the buffer's answer alone, so the bank's dirty B is invalidated without being forwarded.", "newest value held"
   "``MERGE_BOTH``", "Prefetch A misses and sends read-shared, and a clean stash of A is accepted. The host answers the read-shared with GO-error. A snoop-data of A finds the entry complete and takes the buffer's answer (I) alone, while the bank keeps A in S.", "host record covers the device"
   "``HOST_WAITS_PER_LINE``", "The host stashes A clean, and while the stash waits in the ingress an engine write of A misses and gets GO-M. The install puts the engine's line in the way, and the older stash then overwrites it.", "newest value held"
   "``HOST_WAITS_PER_LINE``", "A clean stash of A is accepted and a snoop-data leaves it S, which the host records. While the host's snoop-invalidate of A waits for its response, an engine read of A misses and the host grants GO-S. The snoop response then makes the host record I while the entry holds an S install of A.", "host record covers the device"
   "``STASH_MATCH``", "A clean stash of A is accepted and an engine write makes A dirty. Prefetch B misses, and the host grants S with its fill and then stashes B dirty. GO and fill arrive, the stash is declined and written to memory, a snoop-invalidate of A empties the way, the older B is installed, and an engine read of B hits it.", "engine read hits a stale copy"
   "``R1_STALL``", "In the pipeline: a lookup reads the set at the edge where the previous request writes it, decides from the old word, and its whole-word write removes a dirty line that the earlier stash had placed.", "dirty line lost"
   "``R2_REFUSE``", "In the pipeline: an engine read of C misses, dirty stashes of A and B fill the set, and the install of C takes a dirty way.", "dirty line lost"
   "``ROOM_COUNTS_FLIGHT``", "In the pipeline: with the response port stalled, an install and two stashes are sent on flags that did not count the request in the request register, and the second stash lands in the install slot.", "request took the install slot"

Directed tests from the models
------------------------------

Each test uses bank 0, set 5 and these line addresses (``addr[43:6]``), one tag each: A
``0x08500``, B ``0x10500``, C ``0x18500`` and D ``0x20500``. "Full set" means that dirty stashes
of D and then of another line have been accepted into set 5 before the test. Each step starts
only after the previous step's effect is visible at the ports, unless a cycle is given. Data
values are distinct per line and per write, and every test ends by reading each line it used
with a snoop-data, checking the state and forwarded data, or with an engine read.

.. csv-table::
   :header: "Test", "Initial state and flits", "Expected"
   :widths: 14, 56, 30

   "``match_read_then_write``", "Set 5 holds D dirty. Engine read A misses and the block sends read-shared A. The host sends the fill of A (data a0) and withholds the GO. The engine gets a0 and issues engine write A (a1).", "The write is not sent to the bank while the read's entry is live. After the GO-S, the write's own-without-data and its GO-M, an engine read of A returns a1."
   "``decline_snoop_waits_for_b``", "Set 5 holds D dirty. Dirty stash B is accepted, dirty stash A (a1) is declined. The memory model takes the write of A and withholds ``mem_bvalid``. The host then sends snoop-invalidate A.", "No snoop response until the write response of A. Then the response is I without data, and memory holds a1."
   "``prefetch_without_entry``", "All tracker entries live with their GOs withheld, one of them for B. The host sends prefetch C and, in the next cycle, a clean stash of C.", "The prefetch is dropped without a D2H request. The stash of C is answered within 8 cycles. After the GOs are released every entry frees."
   "``engine_without_entry``", "All tracker entries live with their GOs withheld. Engine read A is presented, and the host then stashes B.", "``eng_req_ready`` stays low until an entry frees. The stash of B is answered. After the GOs every request completes."
   "``stalled_engine``", "``eng_rsp_ready`` held low. Engine reads of A hit until every return slot is reserved, then one more engine read and a snoop-data to a line of bank 0.", "The extra read is not accepted while the slots are taken. The snoop response leaves within 9 cycles of the snoop."
   "``snoop_before_go``", "Set 5 holds D dirty. Engine write A misses and the block sends own-without-data. The host stashes A clean (accepted, E) and then sends snoop-invalidate A, and after its response GO-M.", "The snoop response is E without data. The engine write completes, and a snoop-data of A returns M with the engine's line."
   "``credits_after_reset``", "The host model returns its D2H credits only after the first ``host_h2d_req_crd`` pulse following ``rst_n``. A stash is sent in the first cycle it is allowed.", "The stash response leaves within 8 cycles. A credit pulse on a ``_crd`` input while ``rst_n`` is low has no effect."
   "``two_writes_of_one_line``", "Full set (D and A dirty). Engine write B misses. The host stashes B clean (declined, memory write 1 of B) and then sends GO-M (install refused, memory write 2 of B). The memory model returns write responses out of order.", "The AW of write 2 is not sent before the B of write 1. Memory ends with the engine's line of B."
   "``prefetch_behind_write``", "Set 5 holds D dirty. Engine write B misses and sends own-without-data. The host then sends prefetch B.", "The prefetch is dropped without a read-shared. After GO-M an engine read of B returns the engine's line."
   "``read_shared_from_owner``", "Set 5 holds D dirty. Prefetch A misses and the block sends read-shared A. The host stashes A dirty (a1, accepted), then answers the read-shared with GO-error and the memory line a0.", "No install from the prefetch. Snoop-data A returns M with a1."
   "``snoop_behind_go``", "Prefetch A misses. The host sends GO-S and snoop-invalidate A in the same cycle and the fill four cycles later.", "The snoop response waits for the fill, is S without data, and the install is cancelled. A later snoop-current of A returns I."
   "``merge_bank_and_buffer``", "Set 5 holds D dirty. Prefetch A misses. Dirty stash A (a1) is accepted. The host answers the read-shared with GO-error and fill a0, then sends snoop-invalidate A.", "The response is M with data a1."
   "``stash_then_write_grant``", "Set 5 holds D dirty. The host stashes A clean and, before the stash response, receives own-without-data A from an engine write miss.", "The host model sends GO-M only after the stash response. An engine read of A then returns the engine's line."
   "``same_set_back_to_back``", "Empty set 5. Dirty stashes A and B on consecutive cycles, with the bank queue empty, then a snoop-data in the next cycle.", "Both stashes accepted in different ways. Snoop-data of A and of B return M with their own lines."
   "``install_into_dirty_set``", "Dirty stashes A and B fill set 5. Engine read C misses. The host sends GO-S and the fill of C.", "The engine gets C's fill, C is not installed, and snoop-data of A and B return M with their lines."
   "``room_under_stall``", "D2H response credits withheld, so bank 0's responses stop. Stashes to bank 0 on every cycle its ``req_room`` allows, and an engine read miss whose GO and fill then arrive.", "No request is lost or repeated. The install enters bank 0 while other requests wait. After the credits return every response leaves in order."
