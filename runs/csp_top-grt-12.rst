csp_top-grt-12: partition output pins limited to 10 fF, through global route
============================================================================

A trial of csp_top-grt-11 (RTL fa09fd5, the same floorplan and flow) with the partition views'
output pins limited to the port budget's 10 fF load (flow of commit 68ddffd), so that the top's
repair would buffer the bank lines beside the bank pins, where csp_top-grt-10 found a bank's
rsp_data pin driving 45.5 fF of wire 485.7 ps after the clock. Run at THREADS=6 from the floorplan,
on csp_top-grt-11's synthesised netlist and views post-processed in the same way.

======================================  ===================  ===================
figure                                  csp_top-grt-11       csp_top-grt-12
======================================  ===================  ===================
setup at global route (slow)            -581.1 ps            -601.4 ps
violating endpoints, their sum          4,533, -437.6 ns     4,951, -533.4 ns
rsp_data into csp_eng_if's slots        -318.3 ps (1,551)    -414.4 ps (1,674)
rsp_data into csp_host_tx               -375.8 ps (368)      -384.2 ps (416)
rsp_data into csp_mem_port              -581.1 ps (202)      -601.4 ps (217)
hold at global route                    -177.4 ps            -190.0 ps
global route overflow                   278                  336
======================================  ===================  ===================

Every bank line group got worse: the buffers beside the pins add a stage without shortening the wire
to the consumers, so the pin load was not what held these paths. The limit was reverted (commit
fd17238). What remains to try is the place of the line select, which stands in the middle
of the die between the four banks and every consumer. No picture was made; this database was not
detailed-routed.
