csp_top-grt-20: host port and memory write table fenced, stopped after five iterations
========================================================================================

The floorplan of csp_top-grt-19 with two more fences: the registers of host_rx, the snoop unit and
host_tx in the host strip over the tracker, from 30 um west of it to 30 um east, and csp_mem_wr's
table beside the memory write buffer in the west region against the tracker. Same partitions,
netlist and trial as csp_top-grt-18, THREADS=8, on commit 1966fb1 with these fences added.

::

   fence host: 2037 registers, 742.5 um2 of 2957.2 um2, (183.438 321.300) to (386.262 335.880)
   fence memory_buffer: 1293 registers, 471.3 um2 of 1884.3 um2, (191.808 222.210) to (211.248 319.140)
   global placement: worst slack max -1221.4 ps (no repair)

.. csv-table:: Overflow in the gcells that the congestion report lists (at most 10,000 horizontal)
   :header: "Congestion iteration", "Horizontal", "Vertical"

   "2", "26,281", "1,670"
   "3", "19,863", "1,479"
   "4", "19,339", "1,887"
   "5", "18,544", "1,485"

.. image:: csp_top-grt-20.png

.. image:: csp_top-grt-20-overflow.png

The units now stand where the plan puts them, and the overflow fell by a quarter in the first
iterations and then by 3% an iteration, with every one of the 10,000 listed horizontal gcells still
over capacity, so the run was stopped after its fifth. The overflow gathers in one column over the
east half of the tracker, from the host strip down into the spine below it. Two paths cross the
tracker there on no horizontal track: the flit line from host_rx to the ingress, whose fence covered
the east region's full height, so that its lower entries were reached across the tracker, and the
select's line to the memory write buffer, which covered the west region's full height. The next
trial keeps the ingress against the host strip in the upper half of the east region, moves the
buffer and the table into the spine west of the centre group, and adds the line select's pair
stages.
