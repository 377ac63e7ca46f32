csp_tracker-gp-2: line buses split by half, input pins off the wide enables
===========================================================================

csp_tracker-gp-1 missed setup by 369 ps and overflowed a quarter of the placer's tiles. Two runs
of ``make placed-csp_tracker THREADS=4`` followed, each through synthesis, scan insertion,
placement, repair_design and detailed placement, with the same floorplan rules and 24 entries.

.. image:: csp_tracker-gp-2.png
   :width: 480

Pins
----

Every 512-bit bus (``fill_data``, ``eng_fill_data``, ``brsp_data``, ``ins_data``, ``snp_data``)
is split by half: bits [255:0] stand on the south edge below u_tbuf.u_low and bits [511:256] on
the north edge above u_tbuf.u_high, on M3 and M5, interleaved bit by bit over the west three
quarters of the edge. Control takes the east quarter, host control on the north edge and the rest
on the south edge. Nothing stands on the east edge any more::

   tracker core 102.168 x 95.850 um, cells 3600.9 um2, 53.9% of the area beside the macros
   1280 pins on the south edge on M3/M5, 1280 of 2350 free tracks
   252 pins on the south edge on M3/M5, 252 of 782 free tracks
   1280 pins on the north edge on M3/M5, 1280 of 2350 free tracks
   113 pins on the north edge on M3/M5, 113 of 782 free tracks

The floorplan check's pin-side rule for the tracker now takes each line bus bit by its half, low
south and high north, in place of fills north, installs north or east and the other buses south.
Against the old rule the new placement gave 1,280 faults, and against the new one it passes.

RTL
---

r1 took the pins off the wide enables:

* ``ins_ready`` no longer frees the install register. The grant is registered, and the register
  is released and the granted entry told in the next cycle. A fill loaded straight into the
  register is offered at once, checked against snoops like a held entry, so an install can still
  leave every second cycle.
* The port ``ins_id`` has its own register apart from the id that drives the entry selects.
* ``rst_n`` is registered once inside the tracker before it fans out.
* An entry on offer samples its port's address, tag and origin in every cycle, and the take is
  registered, so ``eng_alloc_valid`` and ``pf_alloc_valid`` drive one flop per entry.
* Fills are registered with their data. The engine fill output is built from the registered fill,
  one cycle later than before, and the 24-way tag select starts from a flop.
* The GO state is sampled in every cycle until the GO arrives.

r2 took the last pins off deep logic:

* Upgrades pass through a spare register that entries load whenever it is empty, so ``up_ready``
  moves only the output register.
* The GO protocol check runs a cycle late against a copy of the entries' state.
* ``brsp_ready`` closes after any miss while an engine write is in its lookup, in place of a
  lookup of the missing entry's origin by ``brsp_id``.
* The prefetch match key has its own register, and the registered snoop valid picks the key.

Results
-------

Setup at the slow corner with placement parasitics, after detailed placement::

   worst slack max 19.1
   tns max 0.0
   pf_alloc_avail$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1117.55 1098.43   19.12 (MET)

A global route trial on the placed database found no overflow on any layer after two extra
iterations::

   M3              235854        160830           68.19%             0 /  0 /  0
   M5              207111         85777           41.42%             0 /  0 /  0
   Total           945046        494292           52.30%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 339729 um

===  =============================================  =======  =======  ==========  ===========  ======
run  change                                         WNS, ps  TNS, ns  tiles over  GR overflow  cells
===  =============================================  =======  =======  ==========  ===========  ======
r0   csp_tracker-gp-1, buses whole on one edge      -369.2   -154.00  23.3%       8,048        25,947
r1   buses split by half, install grant and         -214.3   -6.67    4.59%                    27,534
     allocation registered, fills registered
r2   upgrade spare register, GO check, brsp_ready,  +19.1    0.00     5.04%       0            27,647
     prefetch key register
===  =============================================  =======  =======  ==========  ===========  ======

r1's worst remaining paths ran from ``up_ready`` to the entries' state (-214 ps), from ``go_cqid``
to ``proto_err`` (-160 ps), from ``brsp_id`` to ``brsp_ready`` (-100 ps) and from ``snp_valid``
to the snoop address register (-82 ps). r1 had no global route trial. The placer's weighted congestion fell from 1.38 to 1.16,
and its wirelength from 300,729 um to 236,833 um. Standard-cell area after placement grew from
3,505 to 3,837 um2, mostly for the 512-bit fill register, the upgrade spare register and the
sampled entry fields.

The testbench's upgrades test moved little over seeds 1 to 5: upgrades per thousand cycles from
243 to 246 before to 239 to 241 after, engine write to upgrade from 16 or 17 cycles to 18, and GO to
engine response from 18 or 19 cycles to 19. The extra cycles come from the registered take, the
registered fill and the port closing after a read miss while a write is in its lookup.

Not run: the clock tree, hold, routing and every sign-off figure. The global route trial had no
clock tree, so the clock net was routed as one 2,267-pin signal net.
