csp_top-grt-19: request registers over their banks, the ingress beside the tracker, stopped
============================================================================================

The floorplan of csp_top-grt-18 with the fences of commit fbd2643: each bank's request registers
and their pin buffers in a band over its own pins, the request muxes, the line select's last stage
and csp_eng_if's registers in a centre fence of 40% fill midway up the spine, and the ingress in a
fence in the east region against the tracker. Same partitions, netlist and trial as csp_top-grt-18,
THREADS=8.

::

   fence request_u_bank0: 1132 registers, 231.1 um2 of 907.4 um2, (17.496 153.360) to (133.380 161.190)
   fence centre: 6031 registers, 1616.0 um2 of 3987.0 um2, (217.728 176.850) to (351.972 206.550)
   fence ingress: 3455 registers, 1259.3 um2 of 5035.3 um2, (358.452 222.210) to (410.400 319.140)
   global placement: worst slack max -1102.6 ps (no repair)
   congestion iteration 2 of 10: horizontal 26,152 in the 10,000 gcells listed, vertical 890 in 441

.. image:: csp_top-grt-19.png

.. image:: csp_top-grt-19-overflow.png

The spine west of the centre group no longer overflows, and the host strip holds less. Most of the
horizontal overflow now lies over the tracker, and the nets there are the line select's output
(``shared_data``, 9,782 of the listed gcells) and the flit line (1,681). Placed for wirelength, the
snoop unit straddled the tracker, half in the west region and half in the east, and csp_mem_wr's
table sat in the spine east of the centre group, pulled by the host side's addresses, so the
select's line and the flit line ran across the tracker to reach them. The run was stopped in its
third congestion iteration, and the next trial fences host_rx, the snoop unit and host_tx in the
host strip over the tracker and puts the table beside the memory write buffer.
