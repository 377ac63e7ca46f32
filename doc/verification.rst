Verification
============

The self-checking testbench (``tb/``) drives ``csp_top`` through models of the host link, the
packet engines, the memory write fabric and the AXI4-Lite master, and checks every response against
a reference model of the cache and the tracker. Each run is selected by ``+test=`` and ``+seed=``
and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench timing
----------------

A core cycle has three points at which the testbench acts, each at a time of its own. Verilator
runs the processes that one edge wakes in an order that changes with its optimisation level, so two
processes that met at one point gave a seed other traffic, and other results, at ``-O0`` than at
``-O3``.

.. csv-table::
   :header: "Point", "Time after the rising edge", "Processes"
   :widths: 15, 20, 65

   "test", "half a period (falling edge)", "the test process and the processes it forks, the AXI4-Lite master, ``clk_div_phase``, ``rst_n`` and ``cfg_rst_n``"
   "drive", "five eighths of a period", "the host, engine and memory models, from the queues and flags that the test process left"
   "sample", "three quarters of a period", "every monitor; the host, engine and memory models in that order, in one process"

The host, engine and memory models share the reference model, so their sample points run in one
process. The block's flits of a cycle are taken before the memory responses of the same edge, so a
response that needs a memory write to have completed is checked against the writes completed in
earlier cycles only. A flag that the test process sets on the falling edge is read by a forked
process through a copy taken at the sample point, and a flag that a forked process clears is waited
for with ``wait``.

Every process that draws random numbers has a stream of its own (``draw``, ``draw_range``),
seeded from ``+seed``: the test process, the random traffic, the host, the engines and the memory.
``$urandom`` is not used, because Verilator keeps one generator for all processes.

With commit 1532b46's testbench, built by Verilator directly at ``-O3`` and at ``-O0``, the nine
runs of the bench give the same cycle counts, figures and checked totals in both builds, and seeds 2
to 5 of every test pass as well.

Upgrade loop record
-------------------

The ``upgrades`` run keeps every tracker entry busy with engine writes of fresh lines, which
upgrade with own-without-data, and prefetches, which upgrade with read-shared. The host model sends
each GO 64 cycles after the request, and a read-shared's fill in the same cycle when a data credit
allows. The upgrade rate is then the number of entries over the time that an entry takes from one
allocation to the next.

The loop record follows that time for every entry, cycle by cycle. It reads the tracker's and the
top's internal signals by hierarchical name, which sign-off's bench must not do (a netlist has no
such names), so it is a module of its own (``tb/csp_tb_loop.sv``), bound into ``csp_tb`` only by
``make -f tb/loop.mk``. That build also uses behavioural models of the two kit cells in the RTL
(``tb/csp_tb_cells.sv``). ``RTL=`` points it at another copy of ``rtl/``. It counts each loop
whose allocation falls in the run's 3,000-cycle window and whose next allocation of the same entry
comes before the window ends. The run fails when a loop that reached the pins misses an event or
sees two out of order, and when no loop closes. ``SEED=`` may list several seeds, each run in turn
on the one build.

The same order and completeness checks are applied to recorded loops read from a file named by
``+loop_events=``, one loop a line (the entry, then the cycles of its twelve events), before the run
starts. ``make -f tb/loop.mk loop-record-case`` gives the record the two files in ``tests/cases/``
and passes only when each is refused with the message written on its ``# refused:`` line. Each file
holds a complete loop and a bad one.

.. csv-table::
   :header: "File", "Bad loop", "Refusal"
   :widths: 30, 35, 35

   "``loop_missing_go.txt``", "entry 7 has no GO", "``entry 7's upgrade at 1215 lacks event 6``"
   "``loop_grant_before_install.txt``", "entry 7's install is granted before it is offered", "``entry 7's events 8 and 9 out of order (1290, 1286)``"

Each event is the first cycle in which it shows, and each step runs from one event to the next,
so the steps of a loop add up to the loop exactly.

.. csv-table::
   :header: "Step", "Ends when", "Mean", "Min", "Max"
   :widths: 16, 60, 8, 8, 8

   "``arbiter``", "the bank's request register holds the lookup (``bank_req_valid``, the entry's id); it starts at the tracker's take (``alloc_eng`` or ``alloc_pf``)", "1.0", "1", "1"
   "``lookup``", "the bank shows the miss on its response pins", "4.1", "3", "14"
   "``bus``", "the tracker's port holds the miss (``brsp_valid``)", "1.5", "1", "5"
   "``tracker``", "``csp_host_tx`` takes the upgrade (``up_valid`` and ``up_ready``)", "2.8", "2", "7"
   "``host_tx``", "the request is on ``host_d2h_req``", "2.0", "2", "2"
   "``host``", "the GO is on ``host_h2d_rsp``", "64.0", "64", "64"
   "``go_in``", "the entry has its GO and its line (``ready``)", "2.3", "2", "3"
   "``install_load``", "the install register offers the entry's install (``ins_valid``)", "3.0", "0", "15"
   "``install_grant``", "the bank arbiter grants the install (``ins_ready``)", "0.0", "0", "0"
   "``release``", "the entry is free (``live`` low)", "2.0", "2", "2"
   "``free``", "the tracker allocates the entry again", "3.6", "1", "13"
   "loop", "", "86.5", "80", "103"

The figures are those of seed 1 on the RTL of commit b430e25, 807 loops, 269 of them read-shared.
Every allocation in the window upgraded. The run's rate of 277 per kcycle gives 24 entries times
3,000 cycles over 833 upgrades, or 86.4 cycles, against the record's mean of 86.5. Grouped as the
run prints them, the loop is 11.5 cycles from the allocation to the pins
(``upgrade_loop_out``), the host's 64.0, 7.4 from the GO on the pins to the release
(``upgrade_loop_back``) and 3.6 free (``upgrade_loop_free_gap``). A read-shared takes 2.0 more
cycles than an own-without-data in ``tracker``, since a prefetch's miss waits for the prefetch
match before its upgrade, and 1.0 more in ``go_in``, since the fill has one more input register
than the GO.

The cycles spent waiting are counted per loop and printed as a mean per upgrade.

.. csv-table::
   :header: "Figure", "Cycles counted", "Mean"
   :widths: 28, 62, 10

   "``upgrade_loop_wait_bus``", "the miss waits at the bank's pins for the shared response bus (``bus`` less its register cycle)", "0.5"
   "``upgrade_loop_wait_tracker``", "the entry needs its upgrade and the tracker's output register and spare are taken, or ``up_ready`` is low", "0.5"
   "``upgrade_loop_wait_host_tx``", "the upgrade waits in ``csp_host_tx`` behind another or behind a memory write of its line", "0.0"
   "``upgrade_loop_wait_credit``", "the upgrade is at ``csp_host_tx``'s head without a request credit", "0.0"
   "``upgrade_loop_wait_fill``", "the entry has its GO and waits for its line", "0.3"
   "``upgrade_loop_wait_install_register``", "the entry wants its install while the install register holds another entry's", "2.2"
   "``upgrade_loop_wait_arbiter``", "the install waits for its bank arbiter", "0.0"
   "``upgrade_loop_wait_unoffered``", "the entry is free and not on offer to the engine port or the ingress", "1.1"
   "``upgrade_loop_wait_offered``", "the entry is on offer and no request takes it", "2.6"

The record does not look inside the bank, so the lookup's cycles above its minimum of 3 are not
split by cause.

Three seeds on the RTL of commit 5295c6d, with the bench and record of commit b4473f7, give the same
mean loop (``make -f tb/loop.mk loop-record SEED="1 2 3"``). Every allocation in each window
upgraded.

.. csv-table::
   :header: "Seed", "Loops", "Read-shared", "Out", "Host", "Back", "Free", "Loop", "Min", "Max", "Per kcycle"
   :widths: 7, 8, 10, 7, 7, 7, 7, 8, 7, 7, 10

   "1", "815", "274", "10.8", "64.0", "7.2", "3.8", "85.8", "79", "99", "279"
   "2", "815", "278", "10.6", "64.0", "7.5", "3.7", "85.8", "79", "111", "280"
   "3", "815", "276", "10.7", "64.0", "7.3", "3.8", "85.8", "79", "105", "279"

Prefetch match check
--------------------

Engine request match leaves unseen a prefetch allocated in the cycle of the engine request's send or
in the three before it. Such a prefetch ends at its own match, which finds the engine's entry live
only when it compares four or more cycles after the prefetch's allocation (the plan, Engine request
match). A checker bound into ``csp_tracker`` (``tb/csp_tb_prefetch_match.sv``) fails the run when a
prefetch compares sooner. It reads the tracker's pins alone: the prefetch's allocation
(``pf_alloc_valid`` and ``pf_alloc_avail``, with ``pf_alloc_id``), an engine allocation that takes
the entry again, and the miss taken at the response port (``brsp_valid``, ``brsp_ready``,
``brsp_type`` and ``brsp_id``). A miss taken in cycle t passes the tracker's input register and is
compared in cycle t + 2 at the earliest, or later when a snoop has the compare, so the checker takes
t + 2 as the match. It judges nothing before it has seen a reset.

Sign-off's design check refuses a ``bind`` as reaching inside the design, so the checker is built
with the loop record, and ``make -f tb/loop.mk probed-runs`` runs every run of sign-off's bench on
that build. Each run prints the prefetch misses compared and the least distance from allocation to
compare. The target fails when a run fails, unless its only failure is the ``workload`` run's stash
rate, which that run checks after all its traffic (the sign-off pending list), and when no run
compares a prefetch miss.

.. csv-table::
   :header: "Run", "Prefetch misses compared", "Least cycles from allocation to compare"
   :widths: 40, 30, 30

   "``workload``", "0, the run sends no prefetch and stops at its stash rate", ""
   "``upgrades``", "342", "7"
   "``latency``", "1", "7"
   "``hazards``", "103", "7"
   "``coherence``", "133", "7"
   "``resets``", "51", "7"
   "``errors``", "0", ""
   "``random``, seed 1", "592", "7"
   "``random``, seed 2", "819", "7"
   "``victim``", "0", ""

The figures are those of seed 1, and seeds 1 and 2 of ``random``, on the RTL of commit a8c61af. The
least of 7 cycles is the plan's, from the allocation in the arbiter's cycle to the compare in cycle
8. A scratch copy of the bench with the bound raised to 8 fails each of the seven runs that compare a
prefetch miss, ``upgrades`` with ``prefetch in tracker entry 23 compared 7 cycles after its
allocation, fewer than 8 (cycle 186)``.

Stash rate
----------

The ``workload`` run measures the stash rate in three cases, over a window of 4,000 cycles each,
and counts every stash sent in the window, accepted or declined. The first sends clean stashes of
two tags per set, which never decline, beside engine reads of them. After a core reset the second
sends dirty stashes of lines drawn uniformly from 600 random lines, and the third, once every set
holds two M lines, dirty stashes of new random lines, nearly all of which are declined. In these
two the host model returns each credit one or two cycles after the flit that spent it, and the
memory model holds ``awready`` and ``wready`` high and answers each write in the next cycle. Each
case's rate is printed as a figure, ``stash_lines_per_kcycle`` is the least of the three, and the
run fails when it is below 1,000.

.. csv-table::
   :header: "Case", "Figure", "Seed 1", "Declined in the window"
   :widths: 30, 40, 12, 18

   "clean, two tags per set", "``workload_clean_stash_lines_per_kcycle``", "1000", "0"
   "dirty, 600 lines", "``workload_pool_stash_lines_per_kcycle``", "951", "576"
   "dirty, sets full of M lines", "``workload_full_stash_lines_per_kcycle``", "331", "1,334"

The rates are those of the RTL of commit e8ddd2e, built by Verilator at ``-O0`` with this bench.
A window of 20,000 cycles gives 950 and 333. Seeds 2 and 3 draw other pools and give 969 and 940
for the second case, and 332 and 330 for the third.

Response and install paths
--------------------------

Eleven directed cases at the end of the ``coherence`` run check the paths that carry lines between
the banks, the tracker and the top, and the upgrade's way to the pins. ``+test=paths`` runs them
alone, and ``+case=`` picks one. ``upgrade_beside_refusal`` runs after ``upgrade_beside_decline``,
and the two cases on the owned install marks (Design review, Owned install review) run last. The
coherence run leaves no set unused by then, so the cases from ``install_beside_refusal`` on empty a
few sets of their own with invalidating snoops and use their lines again in every round. Five more,
on a read-shared beside stashes and beside a stream of owned installs, run at the end of ``victim``,
where unused sets remain, and ``+test=paths`` runs them too. ``second_fill`` and
``prefetch_again_beside_write`` follow the eleven in the coherence run, and
``read_beside_line_stream`` follows the five in ``victim``. On the RTL of commit e8ddd2e all three
fail (``+test=paths +case=``, seed 1): ``second_fill`` at spacing 1, where a later read returns the
second fill's line, ``read_beside_line_stream`` at its limit of 300 cycles, and
``prefetch_again_beside_write`` at offsets 8 to 10 with every burst, where the write's
own-without-data leaves while the second prefetch's read-shared waits for its GO.

The host model answers a read-shared with GO-error and the memory line when it records the block as
owner of the line after its own dirty stash, and the read-shared comes from an engine read or a
prefetch that reached the block before the stash. The record ends when the stash is declined or a
snoop leaves the line I or S. A read-shared that leaves while the stash is unanswered is checked at
the stash's answer, and one on the pins two or more cycles after a stash that is then declined fails
the run. An engine read that missed may return the fill of its own read-shared.

Six cases run after all of these at the end of the ``coherence`` run, and in ``+test=paths``: a
snoop that waits for its fill beside a stream of stashes to its bank, installs that meet a later
stash of their line, one or two outbound credits per channel, and a forwarded snoop answer beside
three banks' streams of declines. For the first the host model keeps no data credit for the fills it
owes, which it otherwise does. For the last the host returns each credit zero or one cycle after the
flit that spent it, and the memory model holds ``awready`` and ``wready`` high and answers each
write in the next cycle, as in the ``workload`` run. The model takes the memory write of a refused
owned install of a read-shared granted M, with the entry's id, as a legal write.

Five more follow them, in the ``coherence`` run and in ``+test=paths``: a stash after the fill of an
engine read in every tracker entry, a stash of another line beside such reads, an owned install
beside a refused one in every entry, a write-done report beside a GO-error in every entry, and
declines behind a memory write whose B is held. In ``+test=paths`` the first four count the
tracker's entries themselves, with grants withheld, as the ``coherence`` run does before them.

.. csv-table::
   :header: "Case", "What it does"
   :widths: 22, 78

   "``install_every_bank``", "An engine write (an owned install) and a prefetch (a clean install) to unused sets of each bank in turn, then an engine read of each line, which must hit and return the installed line, and a snoop of each, which must find M with the written line and E."
   "``pair_burst``", "Sixteen rounds, each with four snoops that forward M lines from all four banks in consecutive cycles, in one of four orders, beside a declined stash, an engine read hit, an engine write's miss and an engine read answered by a fill. The fill's arrival slides over the burst by one cycle every second round. The forwards take turns on the d2h channel, so both banks of a pair hold lines on their pins at once. Every line is checked against its id, and a round fails when its four forwards take more than 20 cycles."
   "``upgrade_direct``", "A read's upgrade that finds ``csp_host_tx``'s queue empty while a declined write of its line waits for its B, and one behind an upgrade held that way, must not leave before the B. Eight upgrades each reach ``csp_host_tx`` as the head leaves on a returned request credit, one cycle later in each round, and each must leave once, in order, on its own credit. An upgrade into an empty queue without a credit must wait for one."
   "``install_beside_refusal``", "Four rounds, one in each bank, of an engine write into a set of two dirty lines, whose owned install the bank refuses, and an engine write into an empty set, whose GO follows 0 to 3 cycles later, so that both installs are in flight together. The refused line must reach memory and the other write must complete with its line M."
   "``report_beside_go_error``", "Twenty rounds of two engine writes, the lower entry granted M and the higher granted I, with the second GO 0 to 19 cycles after the first, so that at one offset the GO-error's completion and the other write's install result ask for the write-done report in the same cycle. Both writes must be answered, every entry must be free afterwards, and the line granted I must be absent."
   "``install_behind_snoop``", "Sixteen rounds of an engine write granted M and an invalidating or a data snoop of its line sent 0 to 7 cycles after the GO, so that at one offset the snoop reaches the bank in the cycle before the install is first offered. The snoop must forward the written line, and the line must then be absent, or S."
   "``upgrade_entering_write``", "An engine write into a set of two dirty lines, whose install is refused, and a prefetch of its line that reaches the bank just ahead of the install and misses. With the GO one cycle late, the prefetch's read-shared is taken into ``csp_host_tx``'s empty queue in the cycle in which the refused line enters the memory write table. The read-shared must not reach the pins before the write's B."
   "``upgrade_beside_decline``", "Ten rounds of an engine read and a dirty stash of the same line, which the set declines, sent 0 to 9 cycles apart. The host model refuses a read-shared while the line's newest data is not in memory."
   "``upgrade_beside_refusal``", "The rounds of ``upgrade_entering_write`` with the GO 2 to 7 cycles late, where the read-shared is taken as the refused line is granted the shared bus, or the prefetch's lookup falls behind the install."
   "``upgrade_crossing_stash``", "24 rounds of an engine read and a dirty stash of the same line, which the set declines, with the stash sent one cycle later in each round and the write's B held. A read-shared on the pins two or more cycles after the stash fails the case. One in the stash's cycle or the next crosses it, and the host model answers it with GO-error and the memory line. The host model's own checks apply in every round. In seed 1, 14 read-shareds cross the stash and 10 wait for the B."
   "``upgrade_head_beside_stash``", "Ten rounds in which the read-shared waits at ``csp_host_tx``'s head for a request credit, which returns one cycle later in each round, while a dirty stash of its line, which the set declines, is sent in a fixed cycle. The same checks as ``upgrade_crossing_stash``. In seed 1, two read-shareds leave before the stash, two cross it and six wait for the B."
   "``upgrade_beside_stash_stream``", "64 clean stashes to lines of bank 1 that share the set bits [2:0] of an engine write and an engine read, which both miss. The write's own-without-data must leave during the stream, and the read-shared within 40 cycles of the last stash's answer."
   "``upgrade_beside_accept``", "Ten rounds of an engine read and a dirty stash of the same line, which the set accepts, sent 3 to 12 cycles apart. The read must return the line from before the stash, and a data snoop must then find the stash's line M. In seed 1 one read-shared leaves before the stash, two cross it and seven leave with or after the accept, and the host answers those nine with GO-error."
   "``upgrade_beside_install_stream``", "Sixteen engine writes to lines of bank 1 that share the set bits [2:0] of an engine read, with their GOs three cycles apart, so that an owned install of that index has no result in almost every cycle of the stream. The read's read-shared must leave within 40 cycles of the last write's answer."
   "``upgrade_beside_reused_entry``", "The rounds of ``upgrade_beside_refusal`` with the memory write table filled by sixteen declined stashes whose B is held, so that the refused install's result waits, and two engine read hits in another bank, which take the install's tracker entry again and are answered first. The read-shared must not reach the pins before the refused line's B."
   "``upgrade_beside_demoted_refusal``", "Eight rounds of a refused engine write whose GO is sent with a data snoop of its line, which leaves the install owned but S, and a prefetch of the line 0 to 7 cycles ahead of the GO. The read-shared must not reach the pins before the refused line's B."
   "``second_fill``", "Eight rounds of an engine read that misses, its fill, and a second fill for the same entry with another line 1 to 8 cycles later (the host model's stray fill), then a GO E. STATUS[4] must be set, the read must get the first line, and a later engine read must hit and return it."
   "``read_beside_line_stream``", "Dirty stashes of one line back to back for 5,000 cycles, and an engine read of an absent line of the same bank and set bits [2:0] 50 cycles in. Its read-shared must reach the pins within 300 cycles of the read while the stream runs."
   "``prefetch_again_beside_write``", "24 rounds of a prefetch of a line absent from a set of two dirty lines, an engine write of the line behind it, and a second prefetch of the line 0 to 11 cycles after the first one's GO, followed by 24 or 8 clean stashes to other sets of the bank. No two upgrades of the line may wait for their GOs at once."
   "``snoop_waiting_beside_stashes``", "An engine read of X misses, the host stashes X dirty and sends the read's GO (GO-error, then E in a second round), then a ``snp_cur`` of X, which waits for the fill, and 24 dirty stashes of other lines of X's bank. The host keeps no data credit for the fill, which it sends 40 cycles after the GO. Every stash, the snoop and the read must be answered within 3,000 cycles."
   "``clean_install_after_decline``", "An engine read or a prefetch of X gets its fill at once, and its GO (E or S) is held while a dirty stash of X sent in the next cycle is declined by a set of two dirty lines, after which a ``snp_inv`` of one of them frees a way. A later engine read of X must return the stash's line. A fifth round has two clean lines in the set and an engine read of one of them waiting behind the stash, which revision B declines and the base accepts."
   "``stash_after_owned_grant``", "An engine read or a prefetch of X gets GO M and its fill in one cycle, and a dirty stash of X follows 1, 2 or 4 cycles later, into a set of one dirty line and a free way or of two dirty lines. A data snoop of X must then forward the stash's line, or find X absent with the stash's line in memory."
   "``one_credit_forward``", "After a core reset with one outbound credit per channel, then two, a stash of bank 3 and, 1 to 4 cycles later, a ``snp_cur`` that forwards an M line of bank 0. Both must be answered within 400 cycles."
   "``one_credit_stored_answer``", "With one and two outbound credits per channel, a stash of bank 3 and, 1 to 4 cycles later, a ``snp_cur`` answered E without a line, a forwarding ``snp_cur`` of another bank and a stash, in consecutive cycles. The first accept spends the response credit, so the stored answer waits while the forwarded line shows at its bank. All four must be answered within 400 cycles."
   "``forward_beside_decline_streams``", "Eight rounds in which banks 0 to 2 stream dirty stashes of new lines into sets of two M lines, which decline them, as fast as credits allow, and a ``snp_cur`` of an M line of bank 3 is sent 60 to 67 cycles into the stream, which runs until the snoop is answered. The snoop must forward its line within 38 cycles of the request on the pins, and at least nine in ten of the stream's stashes must be declined. The limit adds three terms. A snoop response header without contention is on the pins by cycle 9 (Interface, Latency). At most five flits stand ahead of the snoop, since the block gives six request credits, and the ingress moves one flit per cycle while the banks have room (the plan, Throughput). At its bank the forwarded answer needs a cycle with no memory line on the bus and none entering the write table in the cycle before. While it waits the memory write path is granted at most every third cycle, so such a cycle comes at least every third cycle. Every second one of them falls among the cycles that keep a round robin of their own, in which no bank waits more than four turns (the plan, Units). The answer is therefore granted within four turns six cycles apart, 24 cycles, and 9 + 5 + 24 = 38."
   "``stash_after_fill_every_entry``", "Two rounds in which every tracker entry holds an engine read of a line of its own, answered by its fill while the GO is held. A dirty stash of each line follows, and then a GO M for each read. The second round takes the complement of every address bit of each line. No entry may install, since each stash came after its fill: a data snoop of each line must forward the stash's line, or find it absent with the stash's line in memory."
   "``stash_beside_every_entry``", "Every tracker entry holds an engine read of a line of its own, alone in its set, answered by its fill while the GO is held. A dirty stash of a line that no entry holds follows, and then a GO E for each read. The stash meets no entry, so a ``snp_cur`` of each line must find it E."
   "``install_beside_refusal_every_entry``", "Two passes in which every tracker entry takes an engine write of bank 1, in entry order, with the GOs held, and the pairs of entries 2j and 2j+1 are then granted M one pair at a time. One write of each pair goes into a set of two dirty lines, whose owned install the bank refuses, and its GO comes a cycle before that of the other, whose line is alone in its set, so the refusal reaches the tracker while the other install waits for its result. The second pass swaps the roles, so every entry waits beside a refusal. Each refused line must reach memory, and each other write must complete with its line M."
   "``report_beside_go_error_every_entry``", "Every tracker entry takes an engine write, in entry order, with the GOs held. In pairs of adjacent entries the lower write, into a set with room in bank 2, is granted M, and the higher one is granted I 7 to 9 cycles later. At 8 cycles both ask for the write-done report in the same cycle and the lower entry wins it, in every pair on the RTL of commit 9607384, where 4 to 15 cycles were tried (seed 1). The pairs start at entry 0 in one pass and at entry 1 in the next, so every entry but entry 0, which always wins the report, meets a lower entry's report. Each write must be answered, each line granted I must be absent, and each line granted M must be M with its write."
   "``declines_behind_held_write``", "A dirty stash of X, which its set of two dirty lines declines, with the B of its memory write held, then a second dirty stash of X and six of other lines of the set, all declined. The second line of X waits for the first one's B at the head of the line buffer beside the memory ports, and the others fill the buffer behind it. The B is released after 150 cycles. Within 400 cycles of the last answer every declined line must be in memory with its own data, and X must end with the second stash's line."

Each case was seen to fail on a copy of the RTL with one deliberate fault, built with
``make -f tb/loop.mk RTL=...``. The RTL is that of commit 88a406f, where one stage selects the
line of the granted bank, of commit 1fc3589, where a pair stage (``csp_rsp_pair``) selects within
each pair and the centre ORs the two pair lines, or of commit 5295c6d. The copies of commit 5295c6d
were built by Verilator with the bench of commit ce93c18 alone, at ``-O0``, and each of their four
cases passes on the unchanged RTL in the same build (``+test=paths +case=``, seed 1). The stash
counter cases ran on copies of commit 74342fa, and the owned install cases on copies of commit
08cda73, built with Verilator outside the repository (Design review, Stash counter review and Owned
install review). The copy of commit b41ea73 was built the same way and run with ``+test=paths
+case=``, seed 1. With the host model's checks relaxed in the two crossing cases, as they were
before, it failed only at the end of each round, by the case's own count of cycles. The two copies
of commit d033405 each carry one surviving mutant of sign-off's mutants check on that commit,
applied by hand, and were built by Verilator at ``-O0`` with this bench. Each case fails on its copy
alone (``+test=paths +case=``, seed 1) and in the ``coherence`` run, and passes on the unchanged RTL
in the same build. The three copies of commit 9607384 carry surviving mutants of sign-off's mutants
check of the tracker on that commit, each applied by hand to the named entry alone, and were built
and run the same way.

.. csv-table::
   :header: "Case", "RTL", "Fault", "Failure"
   :widths: 18, 10, 42, 30

   "``install_every_bank``", "88a406f", "bank 1's arbiter takes zero as install data", "engine read of bank 1's owned install returns wrong data"
   "``install_every_bank``", "88a406f", "bank 3's arbiter never sees an install", "engine write to bank 3 unanswered after 3,000 cycles"
   "``pair_burst``", "88a406f", "the line select follows ``grant`` instead of ``granted``", "first forward from bank 0 wrong"
   "``pair_burst``", "88a406f", "bank 0's line is not gated by its grant", "first forward from bank 1 wrong"
   "``pair_burst``", "88a406f", "the two banks of each pair swapped in the line select", "first forward from bank 0 wrong"
   "``pair_burst``", "88a406f", "bank 1's line wins while bank 1 holds a response", "forward from bank 0 wrong in round 1"
   "``pair_burst``", "1fc3589", "``u_pair_east`` takes the west pair's grants", "first forward from bank 0 wrong"
   "``pair_burst``", "1fc3589", "``u_pair_west`` takes its two grants swapped", "first forward from bank 0 wrong"
   "``pair_burst``", "1fc3589", "``u_pair_west`` takes ``grant`` instead of ``granted``", "first forward from bank 0 wrong"
   "``pair_burst``", "1fc3589", "the pair stage is a two-way select on its first grant, so bank 1 or 3 passes its line whenever its partner is not granted", "first forward from bank 2 wrong, while bank 1 holds a line"
   "``pair_burst``", "1fc3589", "the centre selects the west pair only when bank 0 is granted", "first forward from bank 1 wrong"
   "``upgrade_direct``", "7fe9d6f", "the direct load to the d2h register ignores a write in flight", "read-shared sent before the B"
   "``upgrade_direct``", "7fe9d6f", "the direct load ignores the request credit count", "d2h request without a credit"
   "``upgrade_direct``", "7fe9d6f", "the direct load ignores a valid head", "the head's upgrade is lost when the credit returns 9 cycles after the next write"
   "``install_beside_refusal``", "5295c6d", "``brsp`` taken as 1 in the refused branch of ``out_state_next`` (``csp_tracker_entry.sv`` line 197)", "the second write unanswered after 3,000 cycles at offset 0"
   "``report_beside_go_error``", "5295c6d", "``reported`` inverted in ``drained`` (``csp_tracker_entry.sv`` line 89)", "the write granted I unanswered after 3,000 cycles in the ninth round (offset 8)"
   "``install_behind_snoop``", "5295c6d", "``snp_bank == held_bank`` taken as 0 in ``touched`` (``csp_tracker_install.sv`` line 157)", "the line M after an invalidating snoop at offset 2"
   "``upgrade_entering_write``", "5295c6d", "``memory_line_valid`` left out of ``up_direct`` in ``csp_host_tx``", "read-shared sent before the B at offset 1"
   "``upgrade_crossing_stash``", "74342fa", "the stash in ``csp_host_rx``'s register is not compared on the direct path", "read-shared 2 cycles after the stash, offset 9"
   "``upgrade_crossing_stash``", "74342fa", "the counters are not checked on the direct path", "read-shared 8 cycles after the stash, offset 3"
   "``upgrade_crossing_stash``", "74342fa", "the counters are not checked at the head", "read-shared 9 cycles after the stash, offset 3"
   "``upgrade_head_beside_stash``", "74342fa", "the stash in ``csp_host_rx``'s register is not compared at the head", "read-shared 2 cycles after the stash, credit at cycle 4"
   "``upgrade_crossing_stash``", "b41ea73", "a write in flight does not hold a read-shared in ``csp_host_tx``", "the host model's read-shared while its newest data is not in memory, offset 0"
   "``upgrade_head_beside_stash``", "b41ea73", "as above", "as above, credit at cycle 4"
   "``upgrade_beside_stash_stream``", "74342fa", "an own-without-data is held by the counters as well", "own-without-data waited for the stream"
   "``upgrade_beside_reused_entry``", "08cda73", "a mark is cleared by any response of its entry on the tracker's port", "read-shared before the B of its refused install, offset 2"
   "``upgrade_beside_demoted_refusal``", "08cda73", "only M installs are marked", "read-shared before the B of its refused install, offset 0"
   "``upgrade_beside_install_stream``", "08cda73", "a mark is never cleared", "read-shared never sent"
   "``stash_after_fill_every_entry``", "d033405", "bit 24 of tracker entry 9's line taken as 1 in the stash compare (``csp_tracker_match.sv`` line 12 in ``u_stash_match``, mutant 23 of that check)", "``stash after fill, round 0: read of line 000008137d (bank 1 set 95) in tracker entry 9 granted M after its fill and a later accepted stash: the block ends with the fill's line in the cache`` (cycle 1148, and 74,036 in the ``coherence`` run)"
   "``stash_beside_every_entry``", "9607384", "tracker entry 19's line compare taken as 1 in the stash match (``csp_tracker_match.sv`` line 12 in ``u_stash_match``, mutant 5 of that check)", "``stash beside every entry: read of line 00000837e2 (bank 2 set 120) in tracker entry 19 granted E after a stash of line 000008437d (bank 1 set 95): the line is 0, not E`` (cycle 3174, and 77,588 in the ``coherence`` run)"
   "``install_beside_refusal_every_entry``", "9607384", "``brsp`` taken as 1 in the refused branch of tracker entry 21's ``out_state_next`` (``csp_tracker_entry.sv`` line 201, mutant 16)", "``install beside a refusal, pass 0: the write in tracker entry 21 unanswered after 3000 cycles`` (cycle 6369, and 83,434 in the ``coherence`` run)"
   "``report_beside_go_error_every_entry``", "9607384", "``reported`` inverted in tracker entry 16's ``drained`` (``csp_tracker_entry.sv`` line 93, mutant 2)", "``write granted I beside a write's install result, offset 8, pass 1: the write in tracker entry 16 unanswered after 3000 cycles`` (cycle 9171, and 91,252 in the ``coherence`` run)"
   "``declines_behind_held_write``", "d033405", "``valid_next[1]`` taken as 0 in ``count_next`` (``csp_mem_port.sv`` line 70, mutant 11), so the line buffer counts one line too few", "``declines behind a held write: 3 declined lines not written 401 cycles after the held B`` (cycle 873, and 75,573 in the ``coherence`` run)"

The term that holds the direct load for a line entering the write table in the cycle of the take
(``memory_line_valid``) acts only when the line was granted the shared bus one cycle before the
take. A bank keeps its response on its pins in the cycle after the grant, in which the line enters
the table, so a declined stash holds the take through that cycle by ``decline_shown`` alone. A
refused owned install is not shown that way, so ``upgrade_entering_write`` builds the alignment with
one. This was read from a scratch build of the case's rounds that printed the banks' response pins,
the table's entry and ``csp_host_tx``'s take.

``upgrade_beside_decline`` fails on the RTL of commit 7fe9d6f, in round 0 (``+test=paths``, seed 1).
The read's miss is granted the shared bus three cycles ahead of the decline, and the read's upgrade
is taken by ``csp_host_tx`` in the cycle in which the decline is granted, so it leaves for the pins
one cycle before the decline's line enters the write table. The RTL of commit 1fc3589, before the
direct load, fails the same round one cycle later, when the head sends in the cycle in which the
line enters the table. The RTL of commit 01920e4 passes rounds 0 and 1 and fails the round at
offset 2 (cycle 1359), where the decline still stands in the bank's stage register as the upgrade
is taken. Every round passes from commit f00d2f4, which holds a read-shared while a stash of its
line is unanswered by its bank (Interface, Ordering and collisions, stash and upgrade).

``upgrade_beside_refusal`` failed on the RTL of commit 5295c6d at offset 2 (``+test=paths
+case=upgrade_beside_refusal``, seed 1, cycle 371). The prefetch's read-shared was taken in the
cycle in which the refused line was granted the shared bus, when neither the write table nor
``decline_shown`` held it, and it reached the pins as the line entered the table. The host model
takes an engine write's line as new only once the write is answered, so it does not refuse the
read-shared, and the case compares the request with the write's B itself. It failed the same way
on the RTL of commit f00d2f4, whose stash counters hold a read-shared for stashes only. Every round
passes from commit 2d42a7d, which holds a read-shared while an owned install that may be of its
line has no result (the plan, Owned installs before their result).

The five cases on faults at the ports fail on the RTL of commit e8ddd2e, each alone
(``+test=paths +case=``, seed 1, Verilator at ``-O0``), and the same with revision B's patch and
``+revision=B``. The ``coherence`` run stops at the first of them. The rounds that follow the first
failing one were run from a copy of the bench that starts at a later round: the stash sent 2 or 4
cycles after the GO M passes on that RTL, and revision B also fails the fifth round of
``clean_install_after_decline``.

.. csv-table::
   :header: "Case", "Failure on commit e8ddd2e"
   :widths: 28, 72

   "``snoop_waiting_beside_stashes``", "24 of 24 stashes of bank 1, the snoop and the engine read unanswered 3,000 cycles after the GO, the fill held for want of a data credit (GO-error, and GO E in the second round)"
   "``clean_install_after_decline``", "a read after the declined stash returns the fill's line from the clean install, with GO E and S, after an engine read and a prefetch"
   "``stash_after_owned_grant``", "the stash sent one cycle after the GO M is replaced by the fill's line in the cache when accepted, and memory ends with the fill's line when it is declined"
   "``one_credit_forward``", "at one credit the forwarding snoop 1 cycle behind the stash is not sent after 400 cycles"
   "``one_credit_stored_answer``", "at one credit none of the stored answer, the forwarding snoop and the second stash is sent after 400 cycles"

``forward_beside_decline_streams`` fails on a copy of the current RTL with commit d47e1a8's change
to ``csp_rsp_route`` reversed, where the memory write path may be granted in every cycle while a
forwarded snoop answer waits (``+test=paths +case=forward_beside_decline_streams``, seed 1,
Verilator at ``-O0``). In round 0 the ``snp_cur`` is unanswered 40 cycles after its request while
the stream runs. On the current RTL every round passes, the latest answer 16 cycles after its
request, with 686 of the case's stashes declined. A scratch bench of that commit had seen the answer
wait up to 814 cycles at its bank before the mend and at most 19 after it.

Revision B
----------

Revision B's bench is the base's with ``eco/revb.patch`` applied, and every run carries
``+revision=B`` (the plan, Revision B). ``make revb-sources`` applies the patch to a copy of the
current ``rtl/`` and ``tb/``, so the top's RTL and the bench follow the base. On commit 08cda73 the
patch applies with line offsets in the bench alone, and the three bank files that it patches equal
the sources from which the ECO of csp_bank-revb-2 was computed.

On those sources every run passes at the bank level and at the top (``make bench-revb-csp_bank``
and ``bench-revb-csp_top``, 13 of 13 items each), the coherence run too. That run failed at cycle
31,901 in csp_bank-revb-2's second bench run, whose sources lacked commit 2d42a7d, with the same
read-shared beside a refused owned install that ``upgrade_beside_refusal`` shows in the base.
The ``random`` run of seed 2 now declines two stashes beside an engine read of their set, which
the bench allows in revision B, and the ``victim`` run one. ``make bench-revb-case`` still sees
the victim run refuse both faulty copies. Sign-off's coverage of the bank variant reaches all
258 lines and 143 branches. The run record csp_bank-revb-bench-1 has the tool's lines.

Error injection
---------------

``INJECT`` flips data bit 0, or bits 0 and 1, of word 0 of every bank data write, so single and
double errors reach the decoder of word 0 in the low half of each bank. No port reaches the other
seven words or the check bits. The SRAM models cannot take a flip request from the testbench
either: sign-off's design check refuses a system task such as ``$test$plusargs`` in a model that is
listed among the RTL files, and Yosys's SystemVerilog reader, which the mutant check uses, stops at
a package variable that a model reads.

Mutants without a test
----------------------

These surviving mutants change no output that the specification defines, or need an error that no
port can cause.

The tracker's full sign-off run on commit be079b4 left four survivors. Three of them are refused by
``install_beside_refusal``, ``report_beside_go_error`` and ``install_behind_snoop`` (Response and
install paths), and the fourth is listed below.

Sign-off's mutants check of the tracker on commit 9607384 left four survivors. The same faults in
``drained`` and in the refused branch of ``out_state_next`` had been refused by
``report_beside_go_error`` and ``install_beside_refusal``, but only in the entries that those cases
reach, and the check drew them in entries 16 and 21. Mutants 2, 5 and 16 are now refused by
``report_beside_go_error_every_entry``, ``stash_beside_every_entry`` and
``install_beside_refusal_every_entry`` (Response and install paths), and mutant 27 is listed below.

Sign-off's mutants check of the top on commit d033405 left five survivors. Mutants 11 and 23 are
refused by ``declines_behind_held_write`` and ``stash_after_fill_every_entry`` (Response and install
paths), and mutants 15, 94 and 99 are listed below. Their figures come from scratch builds of that
commit at ``-O0`` with this bench, each mutant applied by hand to the named instance alone and
probes bound into the design outside the repository, over every run of sign-off's bench.

Sign-off's mutants check of the bank on commit 3194036 left mutants 103 and 108 in its control
draw, besides decoder terms of the first row, and both are listed below. Their figures come from
scratch builds of that commit at ``-O0`` with this bench, each mutant applied by hand to
``csp_bank`` and so to all four banks, and probes bound into the design outside the repository,
over every run of sign-off's bench. Counts are summed over the four banks.

.. csv-table::
   :header: "Mutant", "Reason"
   :widths: 45, 55

   "``csp_secded_dec.sv`` line 56, a term of ``flip`` or of the syndrome compare in a decoder of any word but word 0 of the low half, or for a bit of that word other than bits 0 and 1 (eight in the bank's draw, one in the top's). Mutant 15 on commit d033405 takes the compare of check bit 4 for data bit 33 as 1 in word 3 of bank 2's low half", "The term shows only with a single-bit error that ``INJECT`` cannot make, one outside bits 0 and 1 of word 0 in the low half. Mutant 15 also flips data bit 33 for syndrome 0x78, a double error, which needs two errors in word 3. The probes saw a decoded line with a nonzero syndrome only in word 0 of the low half, in 4,593 cycles of bank 0 and 1,090 of bank 1 in the ``errors`` run, and never in another word."
   "``csp_rsp_route.sv`` line 157, reset value of ``last`` 1 in place of 3", "It changes only which bank wins the first tie on the response bus after ``rst_n``. The specification gives no order between the responses of different banks."
   "``csp_bank.sv`` line 122 (line 120 before), ``stage_line`` taken as 1 in ``line_busy``, or ``stage_valid && stage_line`` (mutant 94 on commit d033405, in bank 2)", "A tag read does not start while a response without a line is held for want of room, or, with mutant 94, whenever the skid register holds a response, also with the stage register empty, so the next response leaves later. This happens only under contention, where the specification gives no cycle. With mutant 94 bank 2's tag reads waited for room 571 cycles in 279 stretches of at most 12 cycles in the ``workload`` run, 195 in ``random`` seed 2 and 124 in ``coherence``, where the unchanged RTL starts each at once. Every run passes, with the same latency figures (8 and 8 cycles) and stash rates (1,000 lines per kcycle)."
   "``csp_bank.sv`` line 121, ``!stage_line`` inverted in ``advance`` (mutant 108 on commit 3194036)", "A lookup then fires only into an empty decision stage. The release of a lookup behind a leaving response that carries its request's line never acts: only a stash, an install or an engine write returns its line, each can change state, and the bank starts no lookup in the cycle after such a lookup (the plan, Tag pipeline), so in neither build was a lookup ever waiting behind such a response. A lookup behind a leaving response without a line waits one cycle, so a bank's lookups, and the responses it registers, come at least two cycles apart, where the plan lets engine reads and prefetches look up in consecutive cycles and gives one response per cycle (Tag pipeline, Response port). Responses keep their content and order and leave later only behind an earlier request of the same bank, which is contention, where the specification gives no cycle (Interface, Latency), and no rate that it states rests on lookups in consecutive cycles. The unchanged RTL looked up in consecutive cycles 920 times in ``random`` seed 2, 491 in seed 1, 114 in ``upgrades``, 92 in ``workload``, 29 in ``coherence``, 21 in ``resets``, 6 in ``victim`` and 5 in ``hazards``, and registered responses in consecutive cycles 799 and 431 times in ``random`` seeds 2 and 1. The mutant did neither, and held 1,025, 484, 168, 671, 30, 28, 6 and 7 lookups for a cycle in those runs, and ``random`` seeds 1 and 2 took 72 and 65 cycles longer. Every run passes, with the same latency figures (8 and 8 cycles), stash rates (1,000 lines per kcycle), upgrade rate (281 per kcycle) and cycles of the ``victim`` cases."
   "``csp_rsp_route.sv`` line 168, the decline and forwarded snoop term of ``host_pending`` taken as 1 (mutant 99 on commit d033405)", "The d2h response channel's turn then stands in every cycle in which no stash accept or snoop response waits, so the shared bus takes a decline or a bank's snoop answer a cycle sooner. In the ``latency`` run declines and snoop responses are on the pins in cycle 7 instead of 8, and accepts stay in cycle 7. A turn in which nothing is granted closes no cycle, so a stash accept or stored snoop answer loses a cycle only at one response credit, when the turn falls in its cycle: 15 such cycles in the ``coherence`` run and one in ``hazards``, against 5 and none on the unchanged RTL. The specification bounds these latencies from above only (Interface, Latency), one credit per channel still makes progress, and every run passes."
   "``csp_bank_lookup.sv`` line 159, ``BK_PREFETCH`` read as ``BK_STASH`` in ``data_enable``", "A prefetch hit also reads the data macros. Nothing takes that read, since a prefetch hit returns no line and a stash's lookup reads in either case."
   "``csp_bank_lookup.sv`` line 174, ``lookup_fire`` taken as 1 as the load condition of ``write_row`` (mutant 103 on commit 3194036)", "``write_row`` then loads ``{set, way}`` in every cycle. Only a write of the data and check-bit macros reads it, in the cycle after a lookup that places a line, and at the end of that lookup the register takes the same row with or without the mutant. The macros see the same rows, so nothing changes at any port. Over every run the mutant's ``write_row`` differed from the unchanged register in 840,360 cycles and in none of the 96,707 macro writes, and every run prints the same log as without it."
   "``csp_tracker_entry.sv`` line 313 (lines 289 and 224 before the RTL moved), ``pending`` taken as 1 in ``wait_class`` (mutant 27 on commit 9607384, in entry 20)", "``have_go`` is set only in ``PENDING`` and cleared in ``FREE``, which every entry passes through before its next allocation, and an entry leaves ``PENDING`` only with its line (``ready``), for ``DONE`` or ``FREE``, keeping ``have_data`` until ``FREE``. So ``have_go`` without ``have_data`` is found in ``PENDING`` alone, and the mutant gives the same ``wait_class`` in every cycle. On a scratch copy of commit 5295c6d's RTL with the mutant, built with the bench of commit ce93c18, every run prints the same log as without it. On a copy of commit 9607384's RTL with mutant 27 in entry 20, built with this bench and with probes bound into every entry, every run prints the same log as without it, and over all runs the probes saw ``wait_class`` high in 12,584 entry cycles, 397 of them in entry 20, and ``have_go`` without ``have_data`` outside ``PENDING`` in none."
   "``csp_tracker_entry.sv`` line 70, ``brsp_type == RSP_ENG_WR_DONE`` taken as 1 in ``lookup_done``", "An entry in ``LOOKUP`` gets only the response to its own lookup, which is a miss or one of the three types that the term lists."

The mutant of ``csp_tracker.sv`` that takes ``hold_write`` as 0 in ``hold_open`` was listed here
while the router granted the tracker nothing in the cycle after a miss. Since commit 07fd707 a
second miss can arrive in that cycle, and with the mutant applied the bench's ``upgrades``,
``random`` and ``hazards`` runs fail on a forwarded or written line with wrong data.
