csp_bank-cts-3: the bank's tree built to its gate copies
==========================================================

The placed bank of csp_bank-route-7 was taken through its clock tree again, with the placement
untouched, THREADS=2. The trials ran with working versions of the clock scripts, and the last full
run is the flow of commit b2b444c. Every trial stopped before timing repair (POST_CTS_TREE_ONLY) and
was read with the insertion figures of scripts/clock_tree.tcl at the slow corner, with placement
parasitics and without derates. The full runs at the end include the repair and are read with the
constraints' derates. Nothing was routed.

In the flow of csp_bank-route-7 the tree builder sees only registers, because the gate copies are
taken off the tree while it is built. Afterwards the 708 copies are hung on the nets above the
leaves, which then carry up to 46 pins and 99 fF. A gate copy far from the net's driver was reached
over 88 ps of wire at the slow corner, so the registers behind it were clocked 162 ps after the
earliest register.

::

   clkbuf_5_0__f_clk/Y          283.3   (fanout 32)
   _39089__copy7/CLK            371.4
   u_slice_low.entry_data[7][201]$_DFFE_PP_/CLK   425.0

==  ===============================================================  ============  =======  ==========
#   tree                                                             insertion     spread   fast hold
==  ===============================================================  ============  =======  ==========
1   copies hung above the leaves after the build (csp_bank-route-7)  251.5-425.0   173.5    -118.1
2   copies left on their registers while the tree is built           241.4-424.0   182.6    -72.4
3   registers off their gates, copies as sinks, free registers       172.8-355.2   182.4    -78.4
    in a tree of their own
4   as 3, copies and free registers in one tree                      214.1-397.1   183.0    -66.7
5   as 3, clusters of 10 copies within 25 um                         253.9-382.2   128.3    -70.5
6   as 3, clusters of 16 copies within 20 um                         203.0-427.7   224.7    -138.1
7   tree to the copies only, free registers in groups of 12 on       229.8-302.7   72.9     -22.8
    BUFx4 buffers hung beside the copies after the build
8   as 7, without sink clustering                                    222.9-335.2   112.3    -15.6
9   as 7, BUFx8 buffers                                              229.8-300.8   71.0     -24.0
10  as 9, each free group stands in the build as one register        251.7-358.9   107.2    -70.8
11  as 10, BUFx4 buffers                                             251.2-362.7   111.5    -70.8
12  as 10, without sink clustering                                   188.0-313.7   125.7    -40.6
13  as 10, clusters of 8 within 20 um                                235.3-364.4   129.1    -72.7
14  as 9, clusters of 12 within 30 um                                185.3-293.8   108.5    -25.1
15  as 9, each buffer already on a net counts as 5 um more distance  229.8-295.1   65.3     -22.2
16  as 15, at 15 um                                                  229.8-301.0   71.2     -22.7
==  ===============================================================  ============  =======  ==========

Insertion and spread are in ps over all 6,388 sinks, SRAMs included. Fast hold is the worst slack
before repair, without derates. In trial 2 the builder put two levels of buffers below every copy.
In trials 3, 5 and 6 it treated the copies as macro sinks and built the free registers a tree of
their own, one level deeper, whose leaves stood up to 85 ps of wire from their drivers. In trial 4
the copies came one leaf buffer below the free registers. The SRAMs, clocked
one buffer ahead of the registers by design, are the earliest sinks in every trial. In trials 12
and 14 they joined a net one level higher and came 40 ps earlier still.

Trial 15 was kept (flow/common/clock_util.tcl, flow/csp_bank/clock.tcl). While the tree is built,
the registers are off their gate copies and the free registers are on buffers of their own that are
not yet connected, so the builder balances the copies' clock pins alone. It clusters them under 98
leaf buffers, and each gated register sits one copy below a leaf. Each group of free registers is
cut like a gate's (at most 12 registers within 20 um) and its buffer joins the copies' net whose
driver stands nearest, one cell below a leaf as well. By distance alone 14 of the 90 buffers joined
one leaf net (trial 9), so each buffer already on a net now counts as 5 um more distance.

::

   clkbuf_0_clk/A                50.5
   clkbuf_0_clk/Y                97.2
   clkbuf_2_0_0_clk/Y           143.1
   clkbuf_3_0__f_clk/Y          189.2
   clkbuf_leaf_96_clk/A         205.1   (15.9 ps of wire)
   clkbuf_leaf_96_clk/Y         248.2   (fanout 15)
   clkbuf_free_0/Y              294.4   (latest sink 295.1, a group of 10 free registers)

The first full run, of trial 9, read 215.3 to 281.3 ps, but setup repair had taken 11 tree buffers,
8 gate copies and 2 registers to SLVT, which the plan keeps off the tree and the registers. Repair
now leaves the tree's buffers whole and may not use SLVT registers or gates (flow/common/post_cts.tcl).
The old tree was run once more under the same repair, for the comparison below.

=================================  ============  ==========  ==========  ==========  =========
run                                insertion     fast hold   endpoints   slow hold   setup
=================================  ============  ==========  ==========  ==========  =========
csp_bank-route-7's tree database   234.4-392.5   -111.7      780         -83.4       -4.6
old tree, this repair              251.1-424.6   -62.7       228         -31.1       -27.4
trial 9, this repair               229.5-300.8   -37.4       53          -41.1       1.1
trial 15, this repair              229.5-295.1   -36.6       41          -39.4       -0.5
=================================  ============  ==========  ==========  ==========  =========

Hold and setup are in ps with derates, setup at the slow corner. The 41 fast hold misses left
after repair with trial 15 all start at input ports (33 from ``req_set`` into ``u_queue.entry_set``,
7 into the tag SRAM's address and enable, 1 into ``u_slice_high.entry_data``), and so do the 32 at
the slow corner, all into ``u_queue.entry_set``. No miss is left between registers. Setup misses by
0.5 ps. Every clock cell stays LVT: 708 ICGx4, 117 BUFx24 and 90 BUFx8. The cells take 4,785 um2,
against 5,093 um2 for the old tree under the same repair.

The spread of 65.6 ps meets the plan's 100 ps, but the latest sink at 295.1 ps misses both the
plan's 250 ps and the aim of 230 ps with placement parasitics, and routing will add to it.
About 100 ps are spent before the first branch: 50.5 ps from the port, driven by the constraints'
BUFx4, over about 87 um from the north edge (107.8, 139.1 um) to the root buffer (63.1, 96.7 um),
and 47 ps in the root buffer. Three levels of buffers at 34 to 46 ps each, with up to 26 ps of wire
before a leaf, and the gate copy's 21 to 36 ps or a free group's buffer make up the rest. The latest
register therefore needs one level fewer or a shorter way from the port, which the tree builder's
settings tried here did not give. A clock port nearer the middle of the north edge was not tried,
since it moves the pins and needs a new placement. The tree has not been routed.

The tracker, which keeps its gate copies above the leaves, ran its clock tree step once on its own
placement under the changed repair and finished, with the repair's log ending at -32.6 ps of setup
and +1.4 ps of hold, against -29.2 ps and -6.0 ps in its previous run. The top was not rerun.
