==========================================
flow-01: power grid of the labeler band
==========================================

The first floorplan of a band was built on a throwaway stand-in with the
partitions' ports, the four SRAM macros and about 500 registers. The grid of
the plan, section 10.4, had Metal1 rails, Metal5 straps over the whole band
and TopMetal1 straps carrying the supply pins. pdngen stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 143.4200) - (1480.3200, 158.9800) on Metal1 for nets: VSS
   [WARNING PDN-0178] Remaining channel (0.0000, 162.3200) - (1480.3200, 177.8800) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally, parallel to the Metal1 rails, so a Metal5 strap in
the channel crosses no rail. With Metal5 in the band grid pdngen no longer
stacked vias from Metal1 to TopMetal1 and treated every rail as an open
channel. A grid of Metal1 and TopMetal1 alone built, apart from short rows in
the gaps beside the macros, which had no TopMetal1 strap.

The Metal5 straps were moved into a macro grid over each SRAM, where they
cross the Metal4 stripes of VDD!, VDDARRAY! and VSS! and join the TopMetal1
straps. Rows narrower than 40 um are removed, since they lie under hard
keep-outs. The band grid keeps Metal1 rails and TopMetal1 straps, and Metal5
in the channel stays free for signals.

The result is compared below.

=============================== =================== =====================
Item                            Before              After
=============================== =================== =====================
Metal5 straps                   whole band          over the SRAMs only
pdngen                          PDN-0179            clean
Rows in the keep-out slivers    yes, unconnected    removed
=============================== =================== =====================

Not checked yet: static IR drop, which needs a routed band and sign-off's
power run. The drop limit inside a partition is 1%.
