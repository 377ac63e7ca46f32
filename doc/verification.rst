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

.. csv-table::
   :header: "Mutant", "Reason"
   :widths: 45, 55

   "``csp_secded_dec.sv`` line 56, a term of ``flip`` or of the syndrome compare in a decoder of any word but word 0 of the low half, or for a bit of that word other than bits 0 and 1 (eight in the bank's draw, one in the top's)", "The term shows only with a single-bit error that ``INJECT`` cannot make, one outside bits 0 and 1 of word 0 in the low half."
   "``csp_rsp_route.sv`` line 157, reset value of ``last`` 1 in place of 3", "It changes only which bank wins the first tie on the response bus after ``rst_n``. The specification gives no order between the responses of different banks."
   "``csp_bank.sv`` line 120, ``stage_line`` taken as 1 in ``line_busy``", "A tag read does not start while a response without a line is held for want of room, so the next response leaves a cycle later. This happens only under contention, where the specification gives no cycle."
   "``csp_bank_lookup.sv`` line 159, ``BK_PREFETCH`` read as ``BK_STASH`` in ``data_enable``", "A prefetch hit also reads the data macros. Nothing takes that read, since a prefetch hit returns no line and a stash's lookup reads in either case."
   "``csp_tracker_entry.sv`` line 224, ``pending`` taken as 1 in ``wait_class``", "An entry leaves ``PENDING`` only with its line (``ready``), so ``have_go`` without ``have_data`` is found in ``PENDING`` alone."
   "``csp_tracker_entry.sv`` line 70, ``brsp_type == RSP_ENG_WR_DONE`` taken as 1 in ``lookup_done``", "An entry in ``LOOKUP`` gets only the response to its own lookup, which is a miss or one of the three types that the term lists."

The mutant of ``csp_tracker.sv`` that takes ``hold_write`` as 0 in ``hold_open`` was listed here
while the router granted the tracker nothing in the cycle after a miss. Since commit 07fd707 a
second miss can arrive in that cycle, and with the mutant applied the bench's ``upgrades``,
``random`` and ``hazards`` runs fail on a forwarded or written line with wrong data.
