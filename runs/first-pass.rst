First full pass: narrative of the runs
=======================================

This record keeps the account of the first full pass, from the first routed partitions to the routed
top on the frozen RTL (csp_top-route-2), as it stood in the README until the compact floorplan. Each
run it names has its own record in this folder.

The tracker met timing after its clock tree and lost it in routing in its first runs, since the
global-route estimates read about 130 ps better than the extraction. With 100 ps of repair margin at
the clock tree and global route, clock gates split by count (12) and by span (20 um), its port
registers left ungated and a slew repair after global route, it routed with internal setup met
(+7.7 ps in the flow's final report, csp_tracker-route-4) but with 1,169 slew pins, on nets of about
24 fF driven by INVx1 that the global-route estimates under-read. With every slew repair aimed 35%
under the limit, two slew passes after global route, SLVT tree buffers and gates above the leaves, its
sign-off run on csp_tracker-route-5 passes every check but slack, which misses by 45.9 ps on 18
endpoints into a buffer macro's enable.

The bank's global route overflowed over its data macros, where no layer runs east to west: the nets
from each channel to the check macro and the control column at the east end cross the fourth data
macro low in the core, and the band along the north edge was their only way round. Placement regions
keep every cell in the channel, band or control area that it feeds (flow/csp_bank/regions.tcl), and a
second band of 40 rows along the south edge, left to routing, took the overflow after the clock tree
from 4,141 (120-row band) and 1,479 (160 rows) to 475 (csp_bank-grt-11, -12, csp_bank-route-4). A
taller north band alone made it worse (8,210 at 200 rows, csp_bank-grt-13). Setup repair after the
tree had put buffers on clock nets (csp_bank-grt-14); clock nets are now held from it. The routed
bank misses setup by 570 ps on its line selects, fanned out to both halves through chains of small
buffers, since the bank is repaired against routed parasitics only by its ECO stage, which the
sign-off run did not include.

The top's global router saw no M7 over the tracker, whose top obstruction is M6, so every wire across
it counted as overflow (csp_top-grt-6: 396,096, three quarters over the tracker). The tracker is now read
for routing without that obstruction, which the top's block carries instead, and stands on the north
row's bottom edge: overflow 86,637 in the same two-iteration trial (csp_top-grt-7), and 42,422 on the
routed partitions' views in a larger outline (csp_top-grt-8). With ten congestion iterations in place of
two, the router found room for the north row's crossings over the banks, and the first routed top
overflowed by 1,261 (csp_top-route-1), 449 of it on M6 over the tracker, whose obstruction holds that
layer; its detailed route was stopped after four iterations with 11,909 violations. The memory port's
ready is registered beside the router and the host header's class and bank are decoded ahead of the
input registers (commit 0a28afd). The worst group was then the banks' response type, which the
router's grant waited for from across the die before it selected the 512-bit shared bus and returned
``rsp_ready``, all in one cycle (-1,559.5 ps into ``rsp_ready`` and -1,394 ps into the bus at global route
on the top's own trunk, csp_top-grt-9). A bank's ``rsp_type`` leaves its pin 424 ps after the clock and
its ``rsp_ready`` must arrive 431 ps before the next edge, which leaves 245 ps for wire across the top
and the round robin, so no placement could close it. Since commits 02ad1df and fa09fd5 a bank is
released a cycle after its grant, from a register, and still shows the granted line then, when the
line is selected from its pins by that register; stash accepts are taken at once into a two-entry
queue per bank. A bank now sends at most one response every second cycle over the shared bus. Accept
latency rose from 6 to 7 cycles (limit 8), declines and snoops stay at 8, and the workload run still
takes 1,000 stashes per kcycle. A review of the change found an accept at 9 cycles beside a waiting
forwarded snoop answer (design review T1), fixed in fa09fd5 with a latency check that fails on
02ad1df. Through global route (csp_top-grt-10) the overflow fell to 171 and the response groups are
gone; what remains is physical (scan ports on the far edge, lines from unbuffered bank pins through a
select in the middle of the die, the ingress and arbiters into the bank request registers). The stock
clock tree clocked the top's registers 580 to 875 ps after the clock pin even at the fast corner; the
top now builds its own trunk (flow/csp_top/clock.tcl, trunk.tcl), which csp_top-route-1 predates.

The partitions' areas after routing, for the outlines that RTL freeze will fix (standard cells without
taps and fill, by ``scripts/check_layout.py``; the outline area is the cells over the utilisation target
plus the macros, before halos):

::

   | partition | standard cells after routing | macros | core now | core at the target | run |
   |---|---|---|---|---|---|
   | ``csp_bank`` | 5,000 um2 | 6,682 um2 | 128.5 x 138.2 um (17,767 um2, 44.4%) | 16,297 um2 at 52% | csp_bank-route-5 |
   | ``csp_tracker`` | 5,326 um2 | 3,113 um2 | 151.8 x 95.9 um (14,555 um2, 46.2%) | 12,976 um2 at 54% | csp_tracker-route-5 |


RTL freeze
----------

RTL freeze is declared at commit fa09fd5. The last changes were the top's response path (commits
02ad1df and fa09fd5, from csp_top-grt-9's -1,559.5 ps into the banks' ``rsp_ready`` and -1,394 ps into
the shared bus, and the review finding T1), and what the top's global route on it still misses is
physical (csp_top-grt-10). The bank's and the tracker's RTL did not change in these commits, so the
areas above stand: the bank's outline at 52% is 16,297 um2 and the tracker's at 54% is 12,976 um2.
Held at today's widths (128.5 and 151.8 um), they are 126.8 and 85.5 um tall, and the top's
floorplan rule (strips as today, the west column widened to 5:3) then gives a core of about 656.7 x
394.0 um, against 695.1 x 416.9 um today. Later RTL changes need a reason from a report, a review or a
failing test.

The upgrade throughput misses the statement of work: an entry spends about 21 local cycles beside the
host's 64 against the plan's 8, and more under load. Freeing an entry at its install's grant, rather
than when the install's result returns, would be the next change; it touches refused owned installs
and engine write completion. The top's own cells are 35,032 against sign-off's bar of 36,000 since its
registered boundaries (commit 98f5a5a).

Mutants and coverage are measured at the top level in CI. In the CI dry run of commit fa09fd5
(``signoff run --only mutants``, 2,328 s) the bench caught 28 of 30 mutants (26 required) and 19 of 20
in control logic (14 required), as in those of commits 29b9054, ddf85de and d451bbc. The tracker install unit's direct pick, which had survived earlier
draws, is now caught: the tool had mutated one of its 24 comparators, and the old check used only two
entry ids, so the check now sweeps every entry. Three survivors stand as weaknesses of the bench: the
response route's round-robin reset value (arbitration order between lines, which the specification
leaves free), the SEC-DED decoder of word 3, which changes only the data of a read reported
uncorrectable and so no legal test sees it, and the bank's line-busy stall term (stall cycles only).

The tracker's own mutants, drawn by its sign-off run and tested through the top, are now caught 27 of
30 and 19 of 20 in control logic (csp_tracker-route-4); its survivors (the write term of ``hold_open``, bit 5
of ``write_origin`` in ``fill_install_ok``, an entry's ``pending`` term in ``wait_class``, and the engine write
compare of ``lookup_done``) are not yet examined. The bank's were caught 19 of 30 (csp_bank-route-4); with error tests through the ``INJECT``
register on every write path, tag parity on each way, and a core reset behind a stalled response, a
mutant run on commit b8fa96d's bench catches 22 of 30 and 19 of 20 in control logic. The eight
survivors are syndrome terms of the SEC-DED decoder for bits that ``INJECT`` cannot reach (it flips bits 0
and 1 of word 0 only), and sign-off's design check refuses a bench that reaches into the SRAM models,
so no test can reach them; the bank's mutant bar stays open. On csp_tracker-route-2 the tracker's were caught 19
of 30 (85% required). Of its 11 survivors and four in control logic, ten now fail
checks on hand-made copies (entry sweeps for the prefetch drop, snoops against GO-E and GO-error entries, GO and fill for
every idle id, STATUS clean after the hazards and coherence tests, a forward behind a stream of fills);
three are equivalent by construction (an entry waiting for its data with its GO is always PENDING, a
line register loaded while a hold is pending is overwritten before use, and the lookup result is the
only response in LOOKUP), one (an illegal fill on an own-without-data entry between its GO and its
write) is not reached, and a control-logic survivor in the response hold term was not examined. In an
optimised Verilator build outside sign-off the resets test fails on the unchanged bench as well
(first credit 131 cycles after both resets, expected two apart), while the ``-O0`` build and sign-off's
bench pass; the cause is not found and stands as a weakness.

Coverage in the CI dry run of commit fa09fd5 was 99.78% of lines and 99.66% of branches, missing only the
unreachable defaults of two full case statements.
