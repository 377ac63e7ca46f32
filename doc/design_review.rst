Design review
=============

The architecture was reviewed before design work, against the requirements only, by working
concrete cases through it: area and pin counts against the floorplan, timing budgets across levels
and corners, the clock and power plans, and the design's own hazards. Each finding below was shown
with its failing case and fixed in the plan. The changes made after the first review were
reviewed the same way, and their findings are S1 to S6. The protocol models then found P1 to P5.
The registered response path (a bank released a cycle after its shared-bus grant, and accepts taken
into a queue per bank) was reviewed in the same way, and its findings are T1 and T2. So was the
delayed data write (data and check-bit macros written from registers at the edge that starts k+2),
and its finding is U1. Freeing a tracker entry at its install's grant, with the install followed in
a record beside the entry, and the narrower fall of ``brsp_ready`` were reviewed in the same way,
and their findings are H1 to H9. They replace the parts of R2 and R3 that kept an entry live until
its install's tag write or its memory write's B response. The corrected outlines and the top's bus
plan were reviewed before their goals were locked, and their findings are O1 to O5. The row floorplan
(four banks in one row under a full-width spine) was reviewed in the same way, and its findings are
F1 to F5. The upgrade path change (the router's
refusal after a miss only with a fill, the fill flag decoded ahead of ``csp_host_rx``'s input
registers, and the two-place upgrade queue of ``csp_host_tx``) was reviewed in the same way on its
RTL, and its findings are V1 to V13. The third round's RTL changes (the tracker's install line from
its south edge only, the line select's pair stages and the direct path for an upgrade that finds
``csp_host_tx``'s queue empty) were reviewed on their RTL, and their findings are X1 to X3.
The stash counters, which hold a read-shared while a stash that may be of its line waits for its
bank's answer, were reviewed on their RTL, and their findings are C1 to C11. The owned install marks,
which hold a read-shared while an owned install that may be of its line has no result, were reviewed
on their RTL, and their findings are D1 to D10.
Testbench runs are named by their ``+test=`` value and other checks by their make target, and the
Murphi models are described in Protocol models.

First review
------------

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "R1", "The tag was written two cycles after it was read, so a second stash to the same set read the old word, chose the same way and overwrote a line already accepted.", "serious", "Read, compare and decide in one cycle and write the whole set word in the next. No lookup in the write cycle.", "``hazards``, pipeline model"
   "R2", "With both ways of a set dirty, a prefetch fill or an owned engine line installed there took a dirty victim, and its data was lost while the host still held the device as owner.", "serious", "Such an install is refused like a stash. A clean line is dropped and an owned line goes to memory, with its entry live until the B response.", "``hazards``, pipeline model"
   "R3", "A dirty stash held at the ingress behind a full bank queue was overtaken by a later snoop to its line, which answered I before the stash was installed as M. An install in flight from the tracker did the same.", "serious", "Snoops travel in order with stashes through ingress, arbiter and bank queue. An entry stays live until its install's tag write, and a snoop that meets it then is answered by the bank.", "``hazards``, both models"
   "R4", "With every tracker entry live and each bank's queue head an engine write waiting for an entry, the queues filled with stashes and the fills that would free entries could not enter any bank.", "serious", "Engine requests and prefetches take their entry before entering a bank. Installs have a reserved queue entry.", "``hazards``, both models"
   "R5", "The divider could start on either core edge, so the block's 425 MHz edge could trail the AXI4-Lite master's by a core period and leave 81 ps of the 1,060 ps budget. A core reset alone stopped or doubled ``cfg_clk``.", "serious", "The input ``clk_div_phase`` sets the gate's phase, and the divider has no reset.", "``resets``"
   "R6", "A host sent two stashes during a core reset against credits the block then forgot, and was left short of two credits for good. A host that reset its count instead sent during the tag sweep.", "serious", "Both credit counts start at zero with ``rst_n``, and the block returns its initial credits after the sweep.", "``resets``"
   "R7", "A one-cycle double-error strobe on a core edge without a ``cfg_clk`` edge was never seen, so half the uncorrectable errors raised no interrupt. A ``cfg_clk`` write strobe acted on two core edges.", "serious", "Sticky bits and counters in the ``clk`` domain, read as levels. ``cfg_clk`` strobes act only in the cycle that ``cfg_phase`` marks.", "``errors``"
   "R8", "A tracker column through both bank rows left only vertical M7 over it, so about 2,700 east-west nets had to pass through strips with about 1,640 tracks.", "serious", "The tracker stands in the north row only, and the top's centre region in the south row carries the east-west buses.", "``route-csp_top``"
   "R9", "With every bank pin at the east end, at least 1,044 nets had to pass the 84 um macro row through an 11 um strip of about 470 tracks.", "serious", "The bank is bit-sliced, with each data half's pins on M5 on the north edge above its own channel.", "``check-floorplan-csp_bank``, ``route-csp_bank``"
   "R10", "Two transient-buffer accesses per upgrade at one upgrade every two cycles used every cycle of the single port, so a snoop read delayed installs and a fill arriving during a read had nowhere to go.", "serious", "A fill is loaded into the install register as it is written, so a read-shared upgrade uses the buffer port once.", "``upgrades``"
   "R11", "An outline of 135 x 95 um left 6,144 um2 beside the macros, 3,195 um2 of cells at 52%, while the queue, port registers, SEC-DED logic and hold buffers alone needed about 2,775 um2.", "moderate", "Outlines are derived from the first scan-inserted synthesis, the bank's estimated at 150 x 95 um.", "``check-floorplan-csp_bank``"
   "R12", "The tracker's buffer macros were placed at its north and south ends with pins toward its centre, which needs a horizontal pin edge the macro does not have.", "moderate", "Both macros stand at the tracker's west side with their pins facing east.", "``check-floorplan-csp_tracker``"

Second review
-------------

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "S1", "Two engine requests to one line both missed, took two entries and both upgraded, so the older line could be installed last over the newer one.", "serious", "Engine requests are matched against every live entry and wait while one matches. Stashes are not matched, and the install rule keeps the newest line.", "``coherence``, message model"
   "S2", "A declined stash on its way to memory was in neither the cache nor memory, so a snoop answered I and the host could read the old line from memory. An upgrade to the line had the same fault.", "serious", "``csp_mem_wr`` keeps each line's address until its B response, and snoop responses, upgrade requests and later writes of that line wait for it.", "``coherence``, message model"
   "S3", "A prefetch at the ingress head waiting for a tracker entry held the snoops behind it, while the entries could only be freed after the host had those snoop responses.", "serious", "A prefetch that finds no entry offered is dropped.", "``coherence``, message model"
   "S4", "The plan did not say whether the bank or the buffer answers a snoop at each step of an entry, and the wrong choice reported a state the line no longer had.", "serious", "The answer follows the entry's progress, and the bank's and tracker's answers are merged.", "``coherence``, ``hazards``, message model"
   "S5", "The host returned its initial credits while the block was still in reset or sweeping. The block's counters, held at zero, missed them, and the block could never send.", "serious", "The host returns its initial credits only after the block's first credit pulse.", "``resets``, message model"
   "S6", "An engine holding ``eng_rsp_ready`` low stopped a bank at its response register, and with it every stash and snoop to that bank, so their latency had no bound.", "serious", "An engine read takes a return slot in ``csp_eng_if`` before it enters its bank.", "``coherence``, message model"

Response path review
--------------------

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "T1", "A forwarded snoop answer waited in bank 0 for the tracker, so the d2h channel's turn kept being asked for. A clean stash to idle bank 1 had its accept pushed into the empty queue, where the turn did not see it in the push cycle, and the turn was given back a cycle late. The accept reached the pins 9 cycles after the flit, with no contention.", "serious", "An accept entering its queue counts as waiting for the turn, as one at a queue's head does.", "``latency``"
   "T2", "A decline to bank 0 and, one cycle later, a stash to bank 1: the accept was pushed in the decline's grant cycle and waited for the turn's two cycles, reaching the pins after 9 cycles (6 before the change). The decline competes in ``csp_host_tx``, so this is contention by the interface's definition.", "minor", "The fix of T1 gives the turn back in the push cycle, and the case then takes 8 cycles by the same count (a run of the review's case on commit fa09fd5's RTL, outside the testbench).", "none"

Delayed data write review
-------------------------

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "U1", "The plan says that neither victim select nor an encoder stands in front of a macro, but the read row is ``{set, way}``, and ``way`` falls back to the victim when no way hits. Bit 0 of the address of all five data and check-bit macros thus still depends on the 32-bit parity trees, ``round_robin`` and victim select (the cone of ``data_addr`` in a synthesis of ``csp_bank_lookup`` contains ``round_robin``), and the path is timed although no read is enabled on a miss.", "minor", "Drive the read row with ``{set, hit[1]}``, since a read is enabled only on a hit, and keep ``way`` for the registered write row and the tag word. Until then the plan's claim holds for the write inputs only.", "none"

These cases were worked through the RTL cycle by cycle and found no fault. A stash, install or
engine write hit places a line at lookup k, and an engine read or a snoop (invalidate, data or
current) of the same way or of the other way of the set looks up at k+2 at the earliest. It reads
the macros at the edge that starts k+3, one edge after the write. A placing lookup also writes the
tag, so no lookup fires in k+1 and the line register is not loaded at the end of k. The write
therefore never meets a read on the single port, and the line written at k+2 is the one whose check
bits were registered at the end of k. With ``rsp_ready`` low, a stage that holds read data stops
every lookup, so a write can follow a read only after the read data has moved to the response or
skid register. An install accepted or refused two cycles after a stash of its set, and places to
different sets two cycles apart, keep their order. ``INJECT`` flips the line as it is written, after
its check bits were encoded, so every later read of it reports a corrected or uncorrectable word. A
reset asserted in cycle k drops the data write after its tag write, one asserted in k+1 lets the
write finish, and the tag sweep after either clears every set. In scan shift the registered write
enable and row are chain flops, as were the lookup registers that enabled the macros before, so the
macros take arbitrary writes in shift, which the reset and sweep then make unreadable.

All nine testbench runs pass on this RTL. Of these cases they reach the snoop of a line two cycles
after its write (``hazards``, ``coherence``), the other way of the set, stalls with a write pending
(``random``, ``upgrades``), installs after a stash (``random``) and injected writes (``errors``).
No run reads a line with an engine read two cycles after its write or resets the bank with a write
pending. A bank-level random run outside the testbench, on this RTL, covered both (about 1,300
engine reads and snoops of a line two cycles after its write, 600 resets in cycles k to k+2 of a
placing lookup, ``rsp_ready`` high in 20 to 100% of cycles, ``INJECT`` at 0, 1 and 2). It compared
every returned line with the last line placed and every macro write's check bits with its data, and
it found no difference and no read in a write cycle.

Install handover review
-----------------------

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "H1", "Engine write X misses in a set of two dirty lines, so its install is refused and written to memory. Its entry is free from the grant, and an engine read of X sent while the write waits for its B misses behind the refused install and sends its read-shared three cycles after the B, before the write's completion reaches the engine. Memory then holds the newest line, but the testbench's host took a line's newest data from the engine's completion and failed the read-shared.", "moderate", "The testbench's host also accepts a read-shared when memory holds the line of a refused engine write that has had its B. The RTL is unchanged.", "``hazards``"
   "H2", "Snoops of X granted in each cycle around its install's grant, for an engine write, a prefetch fill and a write over a dirty stash of X. Before the grant the snoop meets the ready entry and is answered from the buffer, and the install is withheld from the snoop's grant through its effect. In the grant cycle the bank's arbiter takes the install instead. Later snoops enter the bank queue behind the install and are matched from two cycles after the grant, when the entry is free or held only for a forward, so the bank answers them with the install applied.", "none", "None needed. No snoop of the line is matched between the grant and the entry's release, because the arbiter grants one request per bank and cycle.", "``hazards``, ``coherence``, message model"
   "H3", "The case of H1 with the freed entry taken at once by an engine write of Y to the same full set, and a snoop-invalidate of X and a snoop-current of Y while X's B is held. Y's GO arrives, but its install waits for the record of X, so Y's refused install is written after X's B and one memory write per entry id is in flight. The bank answers the snoop of X with I after the B, as for a declined stash, the buffer answers the snoop of Y with M and Y's line, and the read of X returns X's line.", "none", "None needed. Removing the record's hold on the next install makes the case fail on a reused memory write id.", "``hazards``"
   "H4", "A prefetch of X enters the bank just ahead of X's install and misses there. Its miss reaches the tracker after the entry was freed, so it is not dropped and sends a read-shared after X's GO. The message model checks a prefetch against live entries as it leaves the ingress and does not contain this order.", "minor", "None needed. The host answers GO-error while it records the block as owner (P4) and otherwise grants the line that a snoop answer returned, and a clean install of it is dropped while X is present. Runs of the message model with the match moved to the prefetch's miss, or to any step before its request, find no error in 4,465,127 and 5,638,581 states and fail without the match.", "a copy of the message model with the match moved, not kept"
   "H5", "An engine read of X while X's entry waits for its install's grant. The engine match holds it until the entry is freed two cycles after the grant, it is offered to its bank four cycles after the grant at the earliest, and it reads the installed line. A read during a refused install's memory write is the case of H1.", "none", "None needed.", "``coherence``, ``hazards``"
   "H6", "Two installs to one bank granted two cycles apart, and a clean install refused by a set of two dirty lines. Each record takes the result that carries its entry's id, and lookups answer with other response types, so a reallocated entry never takes its predecessor's result. A refused clean install ends its record at once, and an owned one at its B, after which the write's completion is reported with the tag kept in the record.", "none", "None needed.", "``hazards``, ``upgrades``"
   "H7", "A snoop-current of X waits for the fill of a read granted M, and the fill is followed by fills to five other entries in consecutive cycles. The waiting snoop is answered from the buffer with M, and the fills hold the buffer port, so the install is granted while the forward still waits for its read. The entry then stays live until the forward is read, the snoop returns the fill's line, and the install leaves the line M.", "none", "None needed. No other run reached an install granted ahead of its forward, so the case was added.", "``hazards``"
   "H8", "A write's miss on the shared bus in cycle t, with fills on the pins in t, in t and t+1, or in neither, and a second write's miss in t+2. The router grants the tracker nothing in t, so the next line arrives in t+2 at the earliest. The hold register is still full in t+2 only with fills in both t and t+1, and ``brsp_ready`` is then low in t+2. It falls only after a cycle in which it was already low or the router held a miss, so no granted line meets it low. Note that since commit 07fd707 the router refuses the tracker in t only when a fill arrives in t, so without one the next line can arrive in t+1. Those cases are V1 to V4 of the upgrade path review.", "none", "None needed.", "``upgrades``, ``random``"
   "H9", "A core reset while records wait for install results and a B. The records are reset with their entries, and the banks, the router and the memory write port are reset by the same core reset. A record's ownership, origin and tag are read only while it is busy.", "none", "None needed.", "``resets``"

Outline and bus plan review
---------------------------

The corrected outlines, which count utilisation over the core less the macros and their halos, and
the top's bus plan were reviewed in the same way, with the first closure round's measured figures,
before their goals were locked. Its findings are O1 to O5.

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "O1", "A top of 165,000 um2 at 5:3 (524 x 315 um) leaves two bank rows of 127.9 um, with bands of about 41 um, the shape that overflowed by 2,392 (csp_bank-route-6). The bank that came near routing (bands of 52 um) makes the top about 576 x 346 um, and the top outside its partitions kept the 76,000 um2 of the compact trial that overflowed by about 55,000 (csp_top-grt-16).", "serious", "The bank keeps a height of about 139 to 141 um (core 129.168 x 138.24 um, die 130.248 x 139.32 um) and the top is derived from it at 5:3 within 195,000 um2 (563.76 x 339.12 um, 191,180 um2).", "csp_bank-route-7's global route, csp_top-grt-17"
   "O2", "Goals derived at 50.5% and 52.5% with a band of 1.5 points each way let a bank at 50.5% and a tracker at 52.5% pass, below the targets of 52% and 54%.", "moderate", "Goals derived at exactly 52.0% and 54.0% (bank at most 18,300 um2, tracker at most 13,850 um2) and a band from the target to 1.5 points above it.", "``check-utilisation-LEVEL``, ``check-layout-case``"
   "O3", "512 pins above a channel of 19 to 27 um on M5 use 91% to 128% of its tracks, and the bus plan did not count pin edges.", "moderate", "Every partition pin edge is a cut under the 70% rule, and pins are spread along the edge, and over M3 and M5, until under it. The bank's halves stand on 54% of 50 um of free M5 tracks, clear of the straps, and the tracker's pins on 30% and 31% of each edge.", "``bus-plan``, ``bus-plan-case``"
   "O4", "The memory write buffer also receives 512-bit lines from the banks' responses and the tracker, so about 560 wires cross the west bank column wherever it stands, and moving the buffer alone removes none of the traffic that overflowed.", "serious", "The plan lists that bus with its layer and region: the engine strip under the west banks, on M2, M4 and M6. On M6 over bank 2 it would reach 78%.", "``bus-plan`` (cut through banks 0 and 2), ``bus-plan-case``, csp_top-grt-17"
   "O5", "A 10.8 um channel holds 694 tracks, not about 750, and repeater rows take part of M2 for rails and pin access.", "minor", "Channels are budgeted at about 64 tracks per um of their width, less rails and pin access where repeaters stand.", "``bus-plan`` (channel rows)"

Row floorplan review
--------------------

The plan with one bank row under a full-width spine was reviewed with its Floorplan, Top bus plan and
Clock tree and power sections, and the outline, cuts and latencies were recomputed at its distances.

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "F1", "At 277 upgrades per kcycle an entry's loop is 86.6 cycles, of which the 17 contention-free local cycles explain only part (the free gap between uses is about 4.7 and contention the rest), so removing all nine of the tracker's cycles still gives about 309 per kcycle against 333.", "serious", "The loop is measured cycle by cycle on the bench and each step budgeted to a sum of 72, with cuts in the top first. The loop record gives 85.8 cycles at 279 per kcycle (10.8 to the request on the pins, 64 at the host, 7.2 from the GO to release, 3.8 free), and the shortest that each step reaches sums to 77, so 333 is not reached without removing a register from a tracker port.", "``make -f tb/loop.mk loop-record``, bench ``upgrades`` (279 per kcycle on commit 61346af), ``make model``"
   "F2", "The spine's cut just west of the centre group carries about 2,950 wires, 82% of a 73 um spine alone and 89% of 67 um. The plan met 70% only by counting M6 over bank 1, the layer that overflowed in both two-by-two trials, whose use costs two M7 stubs per wire where the engine lines rise.", "serious", "The count takes no horizontal track over a partition and counts each pin edge again in the vertical tracks of the region it faces. The response buses of each pair of banks are merged beside the pair, which takes the cut west of the centre group from 2,374 to 2,070 wires, and the spine is sized from the count within a die of 569.70 x 341.82 um.", "``bus-plan``, ``bus-plan-case`` (``top_two_by_two_plan``), csp_top-grt-18 to csp_top-grt-25"
   "F3", "A base bank at the top of its band (53.4% or more) goes above 53.5% when revision B adds its gates.", "minor", "The base bank is aimed at 52.3% to 53.0%. csp_bank-route-9 stands at 53.1% and, with the ECO's hold cells, csp_bank-eco-3 at 53.2%, above the aim, so revision B's cells are measured against the band on its own layout.", "``check-utilisation-csp_bank`` on csp_bank-eco-3 and on revision B's bank"
   "F4", "The power paragraph put every partition's supply pins on M5, which the top cannot reach over the tracker, where it has only M7.", "minor", "The tracker's M6 straps are its supply pins, met by the top's M7 straps through a macro grid (``flow/csp_top/power.tcl``).", "sign-off's power grid check of the top with the tracker's pins connected, not yet run on the row floorplan"
   "F5", "With a register on each side of every partition port, the first latency table is short of the bench, which measures 8 of 8 cycles for a stash's accept or decline. A register stage added for distance in the row floorplan would break the limit.", "minor", "No floorplan adds a register on those paths. The pair stages merge the response lines without a register, and the bank request registers are placed over the bank pins rather than added.", "bench ``latency`` on the top's RTL of the row floorplan (stash 8, snoop header 8 cycles on commit 61346af)"

Upgrade path review
-------------------

The cases below were worked through the RTL of commit 7e69dfb. A line on the shared bus in cycle t
was granted in t-1, and a fill is named by the cycle in which it leaves ``csp_host_rx``, which is
also the cycle in which the tracker's ``fill_valid`` pin and the router see it. Counts of cycles are
totals over the ten bench runs of that commit, before this review's three cases were added, taken by
a monitor of the router's, the tracker's and ``csp_host_tx``'s signals in a copy of the testbench,
which is not kept. A broken copy is a scratch copy of the RTL with one change, run through the ten
runs and through each new case alone. Sign-off's bench passes all ten runs on commit e57b540, which
adds the three cases to this RTL, and the cases lengthen ``hazards``, ``coherence`` and ``resets``
from 11,199, 23,847 and 6,778 cycles to 11,595, 24,399 and 7,403.

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "V1", "A write's miss on the bus in t with a fill in t. The router sees both and grants the tracker nothing in t. The tracker takes the line into the hold register in t, cannot write it in t+1 because the fill has the buffer port, and drops ``brsp_ready`` for t+1, so nothing is granted in t+1 either. Without a fill in t+1 the line is written in t+2 and the next line arrives in t+3 at the earliest. A fill in each later cycle keeps the line held and ``brsp_ready`` low. The bench reaches this in 425 cycles.", "none", "None needed.", "``upgrades``, ``random``, ``resets``"
   "V2", "A miss on the bus in t without a fill in t. The router may grant the tracker in t, and it did in 2,728 cycles. The hold register writes the first line in t+1, since the fill flag registered at the end of t is low, and takes the line of t+1 at the end of that cycle. If that line is a second write's miss and a fill arrives in t+1, the router refuses in t+1 and the case continues as V1 from t+1. Without a fill the second line is written in t+2. Back-to-back write misses occur in 591 cycles, 44 of them with a fill beside the second.", "none", "None needed.", "``upgrades``, ``random``, ``resets``, ``hazards``"
   "V3", "A write's miss in t without a fill, a fill in t+1 and a line on the bus in t+1. The fill reaches the tracker's input register only at the end of t+1, so the held line is written in t+1 and the register takes the new line. A new line that is not a write's miss leaves nothing held in t+2, and the fill then takes the buffer port. The bench reaches this in 118 cycles.", "none", "None needed.", "``upgrades``, ``random``, ``resets``"
   "V4", "A line granted while ``brsp_ready`` falls. ``brsp_ready`` is low in t+1 only after a write's miss met a fill in t, which the router refuses by its own term, or after a cycle t in which a held line met a fill and another fill arrived. A line is held in t only if ``hold_next`` was high in t-1, and the fill that it meets in t is the one of t-1, so ``brsp_ready`` was already low in t. No granted line therefore meets it low, and none did in the monitor. A broken copy without the refusal, and one that takes the fill flag a cycle late (``fill_due``), drop a tracker response, and ``upgrades``, ``resets`` and both ``random`` runs fail on the watchdog or a snoop answered with a wrong state.", "none", "None needed.", "``upgrades``, ``random``, ``resets``"
   "V5", "Tracker logic other than the hold register meeting a response right after a miss, which the router never allowed before. The prefetch check takes one miss per cycle, a direct hand-over that finds the spare register full leaves its entry to wait for its upgrade, and ``write_lookup`` takes a read's miss right after a write's miss as a write's miss, whose line goes to slot 0 of its own entry, which no read uses. A miss follows a miss in 758 cycles.", "none", "None needed.", "``upgrades``, ``random``"
   "V6", "The router refuses the tracker after any miss with a fill, while ``brsp_ready`` falls only after a miss that the tracker takes as a write's. In 198 of the 623 cycles in which the router refused, the miss was not taken as a write's, so the refusal was not needed for the hold register.", "none", "None needed. The router cannot see the origin of a miss.", "none"
   "V7", "The fill flag decoded ahead of ``csp_host_rx``'s input registers. It gives the same ``fill``, ``fill_valid``, ``fill_bad`` and data credits as before for every input sequence, including reset, and adds no path from an input to an output port, since ``fill_valid`` is now the AND of two flops and the router takes it only into registers. An equivalence check of the module before and after (Yosys ``equiv_make``, ``equiv_simple`` and ``equiv_induct``, run outside the repository) proves all 1,225 points and fails when the stash term is removed.", "none", "None needed.", "every run but ``upgrades``, which sends no stash"
   "V8", "Upgrades handed over in consecutive cycles while the head of ``csp_host_tx``'s queue waits for a request credit. The first goes to the head and the second to the place behind it, and ``up_ready`` is low from the next cycle. A credit sends the head and moves the second upgrade up, and ``up_ready`` is high again in the next cycle. ``up_ready`` is high only while the second place is empty, so the term that loads the second place while the head moves up never acts, and no upgrade is lost, repeated or reordered. The ten runs put an upgrade in the second place once and never while credits were held. A broken copy that takes ``up_ready`` from the present state loses an upgrade after a single credit, and only the new case finds it (5 upgrades sent on 8 credits). One that drops the second place while the head waits is found by the new case and by ``coherence``.", "none", "None needed.", "``hazards`` (``hazard_upgrades_without_credits``)"
   "V9", "An upgrade of X in the second place, behind a head that waits for a credit, while a declined write of X waits for its B. Only the head is compared with ``csp_mem_wr``'s table and only the head is sent, and the compare is combinational from the head register, so X is checked from the cycle in which it becomes the head. Two credits in consecutive cycles send the head and leave X waiting. A broken copy with the compare registered sends X in the cycle after it moves up, and the new case fails on it, as do earlier cases of ``hazards`` and ``coherence``.", "none", "None needed. A registered compare, which V12 might suggest, must also cover the place behind the head.", "``coherence`` (``collision_upgrade_moved_behind_write``)"
   "V10", "Snoops and GOs while upgrades queue. The tracker marks an upgrade taken when it loads its own output register, so a snoop's answer does not depend on which place holds the upgrade. A snoop-invalidate of a line whose own-without-data waits in the queue is answered I before the request reaches the host, and GOs of sent upgrades are taken while both places are full.", "none", "None needed.", "``hazards`` (``hazard_upgrades_without_credits``)"
   "V11", "A core reset while both places of ``csp_host_tx``'s queue hold upgrades. Every region leaves reset from the same synchroniser, ``csp_host_tx`` clears both places and holds ``up_ready`` low through the reset and its first cycle after it, and the tracker's control leaves reset a cycle later. No upgrade from before the reset reaches the pins. The ten runs reset the block once with an upgrade queued and never with both places full. A broken copy that does not clear the second place sends a stale own-without-data after the reset, which only the new case finds.", "none", "None needed.", "``resets`` (``reset_queued_upgrades``)"
   "V12", "The head's load now waits for the in-flight compare: ``hold_addr`` to a 38-bit compare against 16 slots in ``csp_mem_wr``, ``req_send``, the head's load, a 45-bit select into the head, the second place's enable and ``up_ready``. Before the change only the d2h request register's enable and the credit counter hung on ``req_send``. A synthesis of ``csp_host_tx`` with ``csp_mem_wr`` at the slow corner without wires (ABC with the flow's speed script, outside the repository) gives 14 cells and 712.5 ps to the registers of both places, against 721.6 ps to the credit counter before, and 119 endpoints beyond 650 ps against 3. In the top the path leaves ``csp_host_tx`` for ``csp_mem_wr`` and comes back. The head also loads ``up_addr`` in every cycle in which it is empty.", "minor", "None at synthesis. If the top's placed timing shows the path, compare both places a cycle ahead and count a line entering the table in the same cycle as a match, as the snoop check does (see V9).", "none"
   "V13", "The design review's H8 and the comment at ``hold_open`` in ``csp_tracker.sv`` still said that the router grants the tracker nothing in the cycle after a miss.", "minor", "H8 carries a note, and the two comment lines were reworded with no change to logic or line numbers.", "none"

Install line, pair stage and direct request review
--------------------------------------------------

The cases below were worked through the RTL of commit 17e023e, which holds commits d5e3fd8 (the
north copy ``ins_data`` removed), b2ce5cb (the pair stages ``u_rsp_route.u_pair_west`` and
``u_pair_east``) and 61346af (the direct request path). Sign-off's bench passes all ten runs on
commit 17e023e, with stash and snoop response headers at 8 cycles and 279 upgrades per kcycle. A
broken copy is a scratch copy of the RTL with one change, built as ``make -f tb/loop.mk`` builds
the bench, with a monitor of ``csp_host_tx`` bound in, and run through the ten runs of sign-off's
bench and ``paths``. Neither is kept. Path delays are from ``make synth-csp_top`` on each commit,
timed at the slow corner with ideal clocks and no wires, with the partitions' slow timing views of
a second-round build, so a path that starts at a partition pin is given from the pin onward.

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "X1", "Floorplan, Top still stands banks 0 and 1 in the north row on either side of the tracker, with the 164.5 um middle column between them, and banks 2 and 3 below them. The pair stages join banks 0 and 1 and banks 2 and 3, so in that floorplan neither stage can stand beside both of its banks. ``bus_plan.toml`` still takes every bank's ``rsp_data`` to the line select, and ``floorplan.tcl`` fences only the drivers of ``shared_data``, which are now the centre OR, so no cut changes. The spine's west cut, which is the reason given for the split, belongs to a floorplan with the four banks in one row, and that floorplan is not in the plan. The reason given in Floorplan, Tracker for removing ``ins_data`` (every bank in one row south of the tracker) contradicts Floorplan, Top as well, although the removal holds in both, since every bank's request mux stands in the centre region south of the tracker.", "moderate", "Floorplan, Top and its bus plan, with ``bus_plan.toml``, take in the one-row floorplan (banks 0 and 1 west, 2 and 3 east) before the top is floorplanned again, and the floorplan places each pair stage beside its banks. The RTL is right for that floorplan and stays as it is.", "none until ``bus-plan`` counts the pair lines"
   "X2", "The direct path checks the incoming upgrade's line, so the in-flight compare now starts at the tracker's ``up_addr`` port. The path runs through the ``check_addr`` select, the 38-bit compare against 16 slots in ``csp_mem_wr``, ``up_direct`` and ``req_send`` to the d2h request register and the queue's enables. Its latest path has 14 cells and arrives 507.5 ps after the pin (``host_d2h_req_addr[36]``), where on commits d5e3fd8 and b2ce5cb ``up_addr`` met one cell before the head register (20.0 ps). It is now a partition to top path, with 741 ps for the top, and its wires run from the tracker's north edge to ``csp_mem_wr`` south of the tracker and back, over the tracker's 96.9 um height each way. The head's own compare takes 486.0 ps after its flop, within a whole cycle.", "minor", "None at synthesis. If placed timing shows the path, the direct path can be allowed only while ``csp_mem_wr``'s table is empty, from a registered flag, and no line enters it. V12's remedy, a compare a cycle ahead, does not reach the direct path, whose upgrade is first seen in the cycle in which it is taken.", "none"
   "X3", "The term that keeps an upgrade off the direct path while a line enters the in-flight table (``memory_line_valid``) is reached by no run with the same line. A broken copy without it passes all eleven runs. With the queue empty and a credit held, a line entered the table beside a taken upgrade in 408, 341 and 25 cycles of ``random`` (seeds 1 and 2) and ``resets``, never with the upgrade's line, and the in-flight compare held an upgrade off the direct path in only three cycles, in ``coherence`` and ``hazards``.", "minor", "A directed case is needed in which a stash of X, declined by X's bank behind a prefetch's miss of X, reaches the shared bus so that its line enters the table in the cycle in which ``csp_host_tx`` takes the read-shared of X. The read-shared must then wait for the write's B, as in ``collision_upgrade_behind_write``.", "none"

These cases were worked through the RTL cycle by cycle and found no fault. For the direct path, an
upgrade of X is taken in cycle t with both places empty and a credit held. A write of X that entered
the table in t-1 is in a slot in t, so the compare on ``up_addr`` holds the upgrade, which loads the
head and waits there for the B as before. One that enters in t raises ``memory_line_valid`` in t,
with the same result. One that enters in t+1 meets an upgrade already in the d2h request register,
which is the head path's case of a line entering in its own send cycle, one cycle later. A credit
that arrives in t is counted from t+1, so the upgrade goes to the head and is sent in t+1 as before
the change, and the direct path and the head are never both sent, so one credit leaves per send. A
reset in t resets ``d2h_req_valid``, the credit count, both places and ``up_ready`` at the end of t,
so an upgrade taken in t never reaches the pins, and the tracker is reset from the same synchroniser
(V11). With upgrades in t and t+1 the first is sent directly and the second too when a credit is
left, or waits at the head otherwise, so order and count are kept. ``up_addr`` can be unknown only
while ``up_valid`` is low, when ``up_direct`` and ``hold_inflight`` are both low.

For the pair stages, ``grant`` takes the first requesting bank in a round over four distinct
indices and sets no bit once one is set, so it is one-hot or zero, and ``granted`` is its register,
reset to zero. The tracker is a consumer of the shared bus, and its install grant reaches only the
bank arbiters. The split is the same function for every value of ``granted``, including those that
scan shift loads, and the same in four-state simulation, since AND and OR are associative there. An
equivalence check of ``csp_rsp_route`` on commits d5e3fd8 and b2ce5cb (Yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct``, outside the repository) proves all 844 points and fails on
512 with the two banks of the west pair swapped. No register was added, so a line still reaches its
consumer in the cycle after the grant (8 cycles for the stash and snoop headers in ``latency``). The
path from a bank's ``rsp_data`` to ``csp_host_tx``'s line register shortened from 394.1 ps to 352.0
ps at synthesis, since the pair stage is an AO22 and the centre an OR2. Every named flop of the top
keeps its name.

For the install line, ``ins_data_south`` was an assignment of the register that drove ``ins_data``,
so banks 0 and 1 took the same value in the same cycle as banks 2 and 3 before the change, and all
four now take that register's pin. The install header, its handshake and the data register's loads
are unchanged. ``install_every_bank`` passes in ``coherence``.

Stash counter review
--------------------

The stash counters of commits f00d2f4 and 250aaf4 were worked through the RTL of commit 74342fa
cycle by cycle, against Interface, Ordering and collisions (stash and upgrade, one line) and the
plan's Stashes before their bank's answer. A stash on the inbound pins in cycle s stands in
``csp_host_rx``'s register in s+1 and is counted from s+2. Counts of cycles and events are totals
over the ten bench runs of that commit, before this review's cases were added, taken by a monitor
of ``csp_host_tx`` and ``csp_rsp_route`` in a scratch copy of the RTL, which is not kept. A broken
copy is that scratch copy with one term changed, built with Verilator at -O0 outside sign-off and
run through the ten runs and ``paths``. Path delays are from ``make synth-csp_top`` on commit
74342fa, timed at the slow corner with ideal clocks and no wires, with the partitions' slow timing
views of the third-round build. The IDs start at C, since S1 to S6 belong to the second review.

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "C1", "An accept that finds its bank's accept queue full. ``accept_taken`` is the queue's push, which is also the bank's ``rsp_ready``, so the count falls only in the cycle in which the bank lets the accept go, and a bank that holds it against a full queue keeps the count up. The bench holds accepts that way in 2,604 cycles (``workload``, ``hazards``, ``coherence``, ``random``).", "none", "None needed.", "``workload``, ``hazards``, ``coherence``"
   "C2", "A decline granted the shared bus in cycle g. The count falls with ``decline_valid`` in g+1, while ``memory_line_valid`` keeps the upgrade off the direct path and the head still sees the count. From g+2 the line is in the write table and ``check_inflight`` holds the read-shared until the B, so the hold has no gap. A decline waiting for ``shared_ok`` or write room stays counted.", "none", "None needed.", "``coherence`` (``upgrade_beside_decline``), ``random``"
   "C3", "Stashes that are refused, dropped or lost to a reset. A stash request without its line in the same cycle is dropped by ``csp_host_rx`` (``req_drop``) and never counted, the ingress drops only prefetches, and a lookup with bad parity still answers. A core reset clears the counters in the same cycle as the banks, the ingress, the accept queues and the write table, since every region leaves the same synchroniser. Over the ten runs 84,210 stashes were counted and 84,203 answered (79,662 accepts, 4,541 declines). The other 7 were lost to resets, and in 3 cycles a counter was non-zero when a reset arrived.", "none", "None needed.", "``resets``, ``errors``"
   "C4", "Several stashes on one counter, and a rise and a fall in one cycle. A counter takes both in one cycle as +1-1. It cannot fall twice in one cycle, since a bank still shows its granted decline in the cycle in which ``decline_valid`` acts, so none of its accepts is taken then. The ten runs rise and fall one counter in the same cycle 245 times and reach a count of 4 (``workload``).", "none", "None needed.", "``workload``, ``random``"
   "C5", "The bound of 16 unanswered stashes per bank (6 request credits, 8 in the bank's request register and queue, response and skid registers) holds, so five bits never wrap, while four would not. The bound rests on the bank's room flags. A request pushed into a full bank queue would be lost with its count, and every read-shared of 16 sets and every tag would then wait for good. No input reaches a wrap, so the bench cannot show one at the ports. In the scratch copy an assertion that no counter passes 31 or falls below zero holds in every run, and fires in broken copies without the accept or the decline term.", "minor", "An immediate assertion of both limits in ``csp_host_tx`` (RTL change, left to the RTL owner).", "scratch copy only"
   "C6", "Lines that share a counter (same bank and set bits [2:0]). A counter falls only by the index of the stash that raised it (the bank's pins give set bits [2:0] and the bank, the decline's ``shared_addr[10:6]`` the same), so another line's stash can only hold a read-shared longer. The counter held a read-shared at the head in 764 cycles and on the direct path in 166, and the longest hold was 20 cycles (``random``, seed 2).", "none", "None needed.", "``random``, ``coherence``"
   "C7", "The head's compare with ``csp_host_rx``'s register. It acted in 4 cycles of ``random`` and ``resets``, never with a stash of the head's own line, and a broken copy without it passed all eleven runs. The direct path's compare is reached by ``upgrade_beside_decline``.", "minor", "New case ``upgrade_head_beside_stash``: the read-shared waits at the head for a request credit that returns one cycle later in each round beside a declined dirty stash of its line. It fails at the round with the credit at cycle 4 without the term (read-shared on the pins 2 cycles after the stash, before the B).", "``victim`` (``upgrade_head_beside_stash``), ``bench-stash-case``"
   "C8", "The crossing window. A read-shared on the pins in cycle s or s+1 is not held, which the interface allows, but the host model then refused every read-shared while a dirty stash's line was not in memory, so no run reached that alignment.", "minor", "New case ``upgrade_crossing_stash``: 24 rounds of a read and a declined dirty stash of its line, one cycle apart, with the B held. The case checks the cycles itself. 14 rounds cross the stash and 10 wait for the B. It fails without the same-cycle compare or without either counter check.", "``victim`` (``upgrade_crossing_stash``), ``bench-stash-case``"
   "C9", "An engine read that misses, then a dirty stash of its line that the set accepts. After the accept the interface lets the read-shared leave, and the protocol models answer it with GO-error (P2, P4). The host model refuses it, as a read-shared for a present line or for a line whose newest data is not in memory, so neither the counters' accept term nor this order is checked at the top. The new case ``upgrade_beside_accept`` fails at offset 3 (cycle 228), with the read-shared on the pins in the cycle of the stash's accept.", "moderate", "The host model should answer a read-shared after an accept of its line as the protocol models do. Until then the case stays a listed miss, run only with ``+case=upgrade_beside_accept``, and the order stands in ``signoff/pending``.", "none (listed miss)"
   "C10", "A stream of stashes to one counter. The read-shared waits while its counter is non-zero, so it waits for as long as the host keeps such stashes in flight, and every upgrade behind it in ``csp_host_tx``'s two places waits too. No cycle forms, since accepts and declines never wait for the d2h request channel. The new case sends 64 clean stashes to 13 sets of bank 1 with set bits 5, 0.57 per cycle. The read-shared left 89 cycles after its engine read, in the cycle of the last accept at the host, and the own-without-data ahead of it left during the stream. At the workload run's rate (1,000 stash lines per kcycle, spread over the banks and sets), a counter is non-zero in 15.6% of cycles, and its longest busy run is 42 cycles.", "minor", "None in RTL. Interface, stash and upgrade, should say that the hold lasts while stashes of the line's counter keep coming, and that an own-without-data waits behind a held read-shared.", "``victim`` (``upgrade_beside_stash_stream``), ``bench-stash-case``"
   "C11", "The take path. From a counter's flop the path runs through the 32-to-1 select by ``check_addr[10:6]``, ``req_send`` and the d2h request register's enable: 13 cells after the flop, arriving at 498.3 ps (``host_d2h_req_addr[16]``, 626.6 ps slack). The latest path into the same registers is still the in-flight compare, 610.7 ps from ``hold_valid`` and 599.5 ps from the tracker's ``up_addr[7]`` pin, which the counters do not lengthen.", "none", "None at synthesis. The depth before the change was not timed on the same netlist.", "none"

A broken copy of each term was run through the ten runs and ``paths``. The runs that fail are listed
below. The counters' scratch assertion (C5) was on for the copies without the accept or the decline
term, and the runs that it stopped are named apart. It was off for the copy without the rise. ``make bench-stash-case`` repeats three of these copies from patches in
``tests/cases/`` and fails unless each is refused.

.. csv-table::
   :header: "Term removed", "Runs that fail", "First failure"
   :widths: 38, 30, 32

   "compare with ``csp_host_rx``'s register, head and direct path", "``coherence``, ``paths``", "read-shared while the newest data is not in memory (``upgrade_beside_decline``)"
   "the same compare on the direct path only", "``coherence``, ``paths``", "as above"
   "the same compare at the head only", "``paths`` with ``upgrade_head_beside_stash`` alone", "read-shared on the pins 2 cycles after the stash"
   "counter check on the direct path", "``coherence``, ``paths``", "read-shared while the newest data is not in memory"
   "counter check at the head", "``coherence``, ``paths``", "read-shared while the newest data is not in memory"
   "fall on an accept", "``hazards``, ``coherence``, ``resets``, ``victim``, ``paths``, and by the assertion ``workload``, ``errors`` and both ``random`` runs", "engine request unanswered, watchdog, or a counter passing 31"
   "fall on a decline", "``coherence``, ``hazards``, ``resets``, ``paths``, and by the assertion both ``random`` runs", "engine request unanswered, watchdog, or a counter passing 31"
   "own-without-data held as well", "``coherence``, ``paths``", "no d2h request within 300 cycles, own-without-data waited for the stream"
   "rise on a stash", "``coherence`` and ``hazards``, the two runs tried", "a counter falls below zero and stays non-zero, engine request unanswered"

In the scratch build all eleven runs pass on commit 9ea40e6, which adds the three new cases, and
``victim`` grows from 778 to 11,601 cycles. Sign-off's bench passes all ten runs on that commit
(``signoff run signoff/csp_top.toml --only lock,design,bench``, 13 of 13 items), with ``victim`` at
11,601 cycles and stash and snoop response headers at 8 cycles. ``make four-state`` passes on
commit 74342fa (17 control outputs over 200 cycles after 16 cycles of reset, 0 faults).

Owned install review
--------------------

The owned install marks of commit 2d42a7d were worked through the RTL of commit 08cda73 cycle by
cycle, against Interface, Ordering and collisions (owned install and read-shared, one line), the
plan's Owned installs before their result and the tracker's install record. An install granted by
its bank's arbiter in cycle g is marked from g+1. Its result is on the tracker's response port in
cycle r, one cycle after the router's grant, and the mark is clear from r+1. Counts of cycles and
events are totals over the ten bench runs of commit 08cda73, taken by a monitor of ``csp_top`` and
``csp_host_tx`` in a scratch build, which is not kept. A broken copy is a copy of the RTL with one
term changed, built with Verilator at ``-O0`` outside sign-off and run through the ten runs and
``paths``. Path delays are from ``make synth-csp_top`` (THREADS=3) on commit 08cda73 and on the
same RTL without the marks, timed at the slow corner with ideal clocks and no wires, with the
partitions' slow timing views of the third-round build.

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "D1", "The ends of an owned install. A placed install (2,731) and a refused one (2,162) clear the mark in their result's cycle r. The refused line is on the shared bus in r, so ``memory_line_valid`` keeps the read-shared off the direct path and the mark holds the head, and the write table holds it from r+1 until the B, with no gap. An owned install is never dropped, since it replaces a present copy, and none was. An install cancelled by GO-error or by an invalidating snoop is never granted and never marked. No result came for an entry without a mark.", "none", "None needed.", "``coherence`` (``upgrade_beside_refusal``), ``random``"
   "D2", "A reset in the middle of an install. Every region leaves the same synchroniser in the same cycle, so the marks clear with the tracker, the banks and the write table, and no result of a lost install can come later. A broken copy without the marks' reset fails ``resets`` (watchdog at cycle 7,498), where a mark left by a lost install held a read-shared of its bits for good.", "none", "None needed.", "``resets``"
   "D3", "Two installs of one entry, one line or lines that alias. An entry's next install waits at least until the cycle after the previous result (the entry's install record), so one mark and one field per entry suffice, and no grant found its entry's mark set. A grant of one entry and the result of another fell in one cycle 1,372 times, and each acted on its own mark. Two open marks had the same bits [10:6] in 155 cycles, never for one line, and each cleared only by its own result.", "none", "None needed.", "``random``, ``upgrades``"
   "D4", "A mark is cleared only by an install result of its entry. The entry is free from its install's grant and can be taken again, and its next request's lookup answers on the same port with the same id before the install's result when that result waits for room in the write table. That happened in 22 cycles of ``upgrades`` and ``random``, but no run depended on it, and a broken copy that clears on any response of the entry passed all ten runs.", "minor", "New case ``upgrade_beside_reused_entry``: sixteen declined stashes fill the write table with their B held, a refused install's result waits, and two engine read hits in another bank take its entry again. The prefetch's read-shared was held by the mark for 140 cycles, until a B made room for the result. It fails at offset 2 without the type check.", "``coherence``, ``paths``"
   "D5", "An owned install demoted to S (attribute 00) by a data snoop between its GO and its install. It was marked 64 times but never held a read-shared, and a broken copy that marks M installs alone passed all ten runs. The refused line is the one that the snoop already forwarded, so the hold keeps the interface's order rather than the data.", "minor", "New case ``upgrade_beside_demoted_refusal``: a data snoop sent with the GO, a refused install and a prefetch 0 to 7 cycles ahead of the GO. The read-shared waited 4 cycles for the mark alone. It fails at offset 0 without the S-owned marks.", "``coherence``, ``paths``"
   "D6", "What a held read-shared waits for. A mark lasts 5.0 to 6.4 cycles on average per run and 18 at most, a refused install waiting for the shared bus. A refused install's result also waits for room in the write table, so with the table full the hold lasts until a B frees a slot (140 cycles in ``upgrade_beside_reused_entry``). Installs of other lines with the same bank and set bits [2:0] hold it as well. In ``upgrades`` a mark is open in 52.3% of cycles, the longest run of one index is 17 cycles, and 10 read-shareds were held by marks alone, for 4 cycles at most (74 holds and 9 cycles at most over the ten runs).", "minor", "None in RTL. Interface, owned install and read-shared, should say that the hold covers every owned install with the line's bank and set bits [2:0] and lasts while such installs follow one another.", "``upgrades``, ``random``"
   "D7", "A stream of owned installs to one index. The read-shared waits for as long as marks of its index overlap, and every upgrade behind it in ``csp_host_tx``'s two places waits too. A new owned install needs its own-without-data, which queues behind the held read-shared, so only installs whose requests have already left can extend the hold, and it ends within the host's GO delay for those. No cycle forms, since an install's result never waits for the d2h request channel. Sixteen GOs three cycles apart held the read-shared 36 cycles, and it left 48 cycles after its engine read.", "minor", "New case ``upgrade_beside_install_stream``: the read-shared must leave within 40 cycles of the last write's answer. It fails without the clear on the result.", "``victim``, ``paths``"
   "D8", "The marks beside the stash counters of commits f00d2f4 and 250aaf4. Both are ORed into ``stash_ahead``, which only a read-shared sees, and neither changes the other's state. An own-without-data passed a matching mark in 74 cycles. A dirty stash and an owned install of one line each hold the read-shared until their own answer, and two writes of the line to memory are ordered by the write table.", "none", "None needed.", "``random``, ``upgrades``"
   "D9", "The number of marks. ``INSTALL_IDS`` in ``csp_top`` is 24, written apart from the tracker's ``TRK_ENTRIES``. They agree, but a tracker built with more entries, which the specification allows up to 32, would leave entries 24 to 31 unmarked without any error.", "minor", "Derive both from one package constant, or assert that ``ins_id`` stays below ``INSTALL_IDS`` (RTL change, left to the RTL owner).", "none"
   "D10", "The take path. The marks add 144 flops and 712 cells (40,299 against 39,587 cells, 6,765.5 against 6,652.6 um2). The latest path through the tracker's ``up_addr`` now runs through the mark compare, ``up_addr[7]`` to the enable of the clock gate of ``csp_host_tx``'s second place (45 flops of ``next_addr``, ``next_opcode`` and ``next_cqid``) in 15 cells, arriving at 600.0 ps with 482.8 ps slack, against 494.6 ps slack on the netlist without the marks (``req_credits[2]`` from ``up_addr[39]`` at 630.6 ps). From a mark's flop the path has 9 cells (309.2 ps), and from an index flop 10 (417.9 ps).", "none", "None at synthesis.", "none"

A broken copy of each term was run through the ten runs and ``paths`` of commit 08cda73's
testbench. The runs that fail are listed below, with the new case that refuses a copy that every run
passed. The four cases added with this review were also run on the copy without the clear on the
result, where the three install cases fail and ``upgrade_beside_accept`` passes, and on the copy
that marks every install, where all four pass.

.. csv-table::
   :header: "Term removed", "Runs that fail", "First failure"
   :widths: 38, 30, 32

   "the marks in the read-shared check, head and direct path", "``coherence``, ``paths``", "read-shared before the B of its refused install (``upgrade_beside_refusal``, offset 2)"
   "the marks at the head only", "``coherence``, ``paths``", "as above"
   "the marks on the direct path only", "``coherence``, ``paths``", "as above"
   "the clear on the result", "``coherence``, ``hazards``, ``resets``, ``upgrades``, ``victim``, both ``random`` runs, ``paths``", "engine request unanswered, watchdog, or no d2h request within 400 cycles"
   "the clear on refused results only", "as above", "as above"
   "the clear on any response of the entry", "``upgrade_beside_reused_entry`` alone", "read-shared before the B of its refused install, offset 2"
   "the mark set for clean installs in place of owned ones", "``coherence``, ``paths``", "as the first row"
   "the mark set for M installs only", "``upgrade_beside_demoted_refusal`` alone", "read-shared before the B of its refused install, offset 0"
   "the mark set for every install", "none", "upgrades 278 per kcycle against 280, longest hold 10 cycles against 4 (``upgrades``)"
   "set bits [3:1] in place of [2:0] in the index", "``coherence``, ``paths``", "as the first row"
   "the marks' reset", "``resets``", "watchdog, no progress for 5,000 cycles"

Marking every install changes only how long a read-shared waits, not any order that the interface
states, so no port-level test is written for that term.

The host model's answer to a read-shared after an accepted dirty stash (C9) was decided from the
interface. Its host obligations require a read-shared of a line that the host records as owned by
the block to be answered with GO-error and the memory line, and the stash and upgrade row lets the
read-shared leave once the bank has accepted the stash, ahead of the accept on the response channel,
and cross a stash in its own cycle or the next. The message model records the block as owner from
the host's stash and answers that way (``OWNER_READ_GO_I``). The host model was therefore wrong to
refuse the read-shared, and the interface stands as written. The host model now records the block as
owner of a line from its dirty stash until the stash is declined or a snoop leaves the line I or S.
A read-shared of that line from an engine read or prefetch that reached the block before the stash
is answered with GO-error and the memory line. One that left while the stash was unanswered is
checked at the stash's answer, and fails when the stash was declined and the read-shared was on the
pins two or more cycles after it. An engine read that missed may return its own read-shared's fill,
since a stash that follows it may change the line before the read is answered.
``upgrade_beside_accept`` runs in ``victim`` and ``paths``, and all ten rounds pass. One read-shared
left before the stash, two crossed it, and seven left with or after the accept. Each read returned
the line from before the stash and a data snoop then found the stash's line M, as P2 and P4 require.
With the new rule the bench no longer relaxes the model's checks in ``upgrade_crossing_stash`` and
``upgrade_head_beside_stash``, and both pass in ``victim``. A copy of ``csp_host_tx`` in which a
write in flight does not hold a read-shared now fails both cases at the read-shared itself, by the
model's check of the newest data in memory, where the relaxed cases stopped it only at the end of
the round (Verification, Response and install paths).

Every bench run passes on commit 57e5b94 in the loop build (seed 1, and ``coherence`` with seeds 2
and 3). ``coherence`` grows from 42,145 to 46,363 cycles, ``victim`` from 11,601 to 13,661 and
``paths`` from 29,155 to 35,348. Sign-off's bench passes all ten runs on commit a55f246
(``signoff run signoff/csp_top.toml --only lock,design,bench``, 13 of 13 items), with the same cycle
counts, upgrades at 280 per kcycle and stash and snoop response headers at 8 cycles. ``make
bench-stash-case`` refuses its three broken copies, now with the host model's own message for the
two crossing cases, and ``make four-state`` passes (17 control outputs over 200 cycles after 16
cycles of reset, 0 faults).

Protocol models
---------------

.. csv-table::
   :header: "", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 36, 8, 32, 20

   "P1", "An engine write of B missed and sent own-without-data, and a prefetch of B then missed with a second entry and sent read-shared. The host granted S with the memory line to the prefetch and M to the write. After a snoop-data and a clean stash that took the way, the prefetch installed its older B, which an engine read hit.", "serious", "A prefetch whose line matches a live tracker entry is dropped without an upgrade.", "message model"
   "P2", "An engine read of A missed, a dirty stash of A was then accepted, and the host answered the read-shared with GO-error. A snoop-invalidate found the entry complete and took the buffer's answer alone, so the bank's dirty A was invalidated without being forwarded.", "serious", "The bank's and the buffer's answers are always merged. The line is the buffer's when it answers M, and otherwise the bank's.", "message model"
   "P3", "A prefetch of A missed and the host granted S, then snoop-invalidated A. The snoop passed the GO and was answered I by the bank, and the host recorded I. The GO then arrived and the entry installed A.", "serious", "The host never lets a snoop of a line pass a GO for that line.", "``hazards``, message model"
   "P4", "A prefetch of A missed and sent read-shared, and a dirty stash of A was then accepted. The host granted S with the memory line, a snoop-data forwarded the stash's line, a clean stash of B took the way, and the prefetch installed its older A, which an engine read hit.", "serious", "The host answers a read-shared of a line that it records as owned by the block with GO-error and the memory line. The entry completes without an install.", "message model"
   "P5", "The host stashed A clean and, while the stash waited in the ingress, an engine write of A missed and got GO-M. The install put the engine's line in the way, and the older stash then overwrote it.", "serious", "The host sends no GO for a line while its own stash or snoop of that line waits for the block's response.", "message model"
