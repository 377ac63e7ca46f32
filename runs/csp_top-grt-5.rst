csp_top-grt-5: fences for the memory write master, the response register and the engine interface
=====================================================================================================

Three variants of csp_top-grt-4 placed units of the top in fences (odb regions by instance name),
each placed with repair_design and routed globally with two congestion iterations from its database
before detailed placement, which did not finish with the fences within 20 minutes (4 threads).

======  ==============================================================  ==========  ===========  =====================
trial   fences                                                          overflow    WNS (ps)     TNS (ns), endpoints
======  ==============================================================  ==========  ===========  =====================
T1      none (csp_top-grt-4)                                            452,110     -1,115.8     -862.1, 3,925
T2      memory write master at the west edge (40 um), response          409,205     -1,376.6     -1,508.4, 4,554
        register in the centre
T3      T2 with the memory fence on the banks' side of the column and   917,223     -2,165.2     -4,468.8, 4,854
        the engine interface in the engine strip
T4      memory write master alone, on the banks' side of the column     584,018     -787.1       -365.0, 2,472
======  ==============================================================  ==========  ===========  =====================

.. image:: csp_top-grt-5.png

The picture is T4's overflow. Fencing one end of a path stretched the rest of it: with the memory
master held west, the shared response's type into bank 2's ``rsp_ready`` (-787 ps in T4, -1,377 in T2)
and ``eng_rsp_data`` became worst; with the engine interface in its strip, the engine allocation loop
through the tracker, the engine interface and the bank arbiters reached -2,165 ps over 2,048
endpoints. T4's detailed placement failed the flow's placement check (DPL-0033). None of the fences is
kept. The loops named here (response ready back to the shared bus, engine allocation, the ingress read
select's fan-out to 3,072 flops, ``inject_mode`` and the reset) need a registered or credited boundary
in the RTL.
