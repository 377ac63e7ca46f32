csp_bank-revb-bench-1: revision B's bench and coverage on the sources of commit 08cda73
=========================================================================================

The bench, coverage and mutants checks of csp_bank-revb-2's full sign-off run read revision B's
sources as ``make revb-sources`` had made them before commit bbad4ae, and its bench alone on later
sources failed the coherence run at cycle 31,901. Those later sources came from a tree with commit
bbad4ae but without commit 2d42a7d, so the failure was the read-shared beside a refused owned
install that ``upgrade_beside_refusal`` shows in the base, closed there by commit 2d42a7d.

Sources
-------

``make revb-sources`` on commit 08cda73 applies ``eco/revb.patch`` without fuzz. Only the bench's
hunks move, by 946 to 971 lines in ``tb/csp_tb.sv`` and 8 in ``tb/csp_tb_pkg.sv``, so the patch was
not written again. The patched ``csp_bank.sv``, ``csp_bank_lookup.sv`` and ``csp_bank_queue.sv``
equal those in ``build/csp_bank-revb/source``, from which the ECO of csp_bank-revb-2 was computed.
Of the top's RTL, ``csp_host_tx.sv``, ``csp_top.sv`` and ``csp_rsp_route.sv`` differ from that
folder, which the layout does not read.

Bench
-----

``make bench-revb-csp_bank THREADS=3`` (2,604 s for the bench, most of it the Verilator build)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        13 of 13 items passed, 2604 s
   figures: bench_stash_lines_per_kcycle=1000 bench_workload_engine_reads=280 bench_workload_stashes=4603
            bench_cycles=5707 bench_upgrades_per_kcycle=280 ... bench_stash_response_cycles=8
            bench_snoop_response_cycles=8 bench_tracker_entries=24 bench_victim_decline_cycles=9
   SIGNOFF PARTIAL csp_bank-revb (not signed off): 3 passed

``make bench-revb-csp_top THREADS=1`` (2,959 s) gives the same at the top, with the same figures
and the same cycle counts in every run::

   PASS  bench        13 of 13 items passed, 2959 s
   SIGNOFF PARTIAL csp_top-revb (not signed off): 3 passed

==========================  ==================================  ==================================
run (``+revision=B``)       sources of csp_bank-revb-2's        commit 08cda73
                            bench alone
==========================  ==================================  ==================================
coherence                   BENCH FAIL at cycle 31,901          BENCH PASS, 42,145 cycles
victim                      791 cycles, 1 decline beside a      11,627 cycles (with the three
                            read                                cases of commit 9ea40e6), 1 decline
                                                                beside a read
random, seed 2              41,247 cycles, no such decline      41,246 cycles, 2 such declines
every other run             pass                                pass
==========================  ==================================  ==================================

The random run's two declines beside a read pass the bench's revision B rule, which allows a decline
with fewer than two dirty lines in the set only while an engine read of the set is in the block.

``make bench-revb-case THREADS=1`` (96 min, two Verilator builds) passes, as the victim run refuses
both faulty copies::

   fail run/test=victim,seed=1,revision=B: BENCH FAIL read waiting: stash answered 0 after 8 cycles,
        expected 1 (cycle 238)
   fail run/test=victim,seed=1,revision=B: BENCH FAIL read leaving: stash answered 1 after 9 cycles,
        expected 0 (cycle 389)

Coverage
--------

``signoff run signoff/csp_bank.toml -D variant=revb --only lock,design,bench,coverage -j 2``
(5,838 s, both Verilator builds on one thread each) passes, with every line and branch of the bank's
RTL reached (258 of 258 lines, 143 of 143 branches)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        13 of 13 items passed, 5833 s
   PASS  coverage     3 of 3 items passed, 5838 s
         note: 4 points in constant functions, or in code that constants switch off, are not counted
   SIGNOFF PARTIAL csp_bank-revb (not signed off): 4 passed

The full run of csp_bank-revb-2 failed bench and coverage only on their pending rows, which have
since been removed, so both checks now pass on current sources.

Equivalence
-----------

``signoff run signoff/csp_bank.toml -D variant=revb --only equiv -j 1`` on csp_bank-revb-2 as it
stands, with sign-off 1.6d (578 s)::

   OPEN  equiv        5 of 6 items passed, 578 s
         error registers: 10 of 6382 registers' next states are undecided: err_corr, err_uncorr,
         rsp_data[502], rsp_status[0], rsp_status[1] and 5 more [open: tool: ...]
   SIGNOFF PARTIAL csp_bank-revb (not signed off): 0 passed; open: equiv

The tool is the same release, and ``points.txt`` lists the same ten registers as the runs of
csp_bank-revb-2 at ``-j 3`` and ``-j 2``. The check now reads OPEN rather than ERROR only because
the pending row for these registers covers it, and ``make revb-cone-check`` still stands in for
it. The run took one thread, because two Verilator builds of the runs above shared the allowance.

Not run
-------

The bench and coverage run of ``signoff/csp_top.toml -D variant=revb`` was not made in the time
given. Its variant names revision B's design file, and these checks need no layout of the top.
Mutants and gatesim were not run for either variant. To stay within three threads, the top's bench,
the two faulty copies and the equivalence check ran on one thread each and the coverage run on two,
which changes no verdict.

The top of revision B
---------------------

Sign-off's bench and coverage of ``csp_top-revb`` on the revision B sources of commit 6e48dbf (its
patch written again after the host model's rule of the owned install review), run in a checkout of
that commit with ``signoff run signoff/csp_top.toml -D variant=revb --only lock,design,bench,coverage
-j 3`` (6,795 s):

::

   PASS  bench        13 of 13 items passed, 6788 s
   PASS  coverage     3 of 3 items passed, 6795 s
   figures: bench_stash_lines_per_kcycle=1000 ... bench_upgrades_per_kcycle=280 ... bench_stash_response_cycles=8
     bench_snoop_response_cycles=8 bench_tracker_entries=24 bench_victim_decline_cycles=9
   SIGNOFF PARTIAL csp_top-revb (not signed off): 4 passed

Its layout, mutants and gatesim were not run, since they wait for the base top.
