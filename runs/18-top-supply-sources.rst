18: the top's VSS drop traced to its bump sources
=================================================

Run 14's sign-off gave the top's own drop as 2.48% on VDD and 7.43% on VSS, with medians over the cells of 1.11% and 6.25%. Both rails carry the same current, so the difference had to lie in the grid or in its sources. This run compared them on the top's grid database and analysed the drop of both rails with OpenROAD's ``analyze_power_grid`` (``make grid-drop``), on a placed top built from views of the placed partition, with the top's cells scaled to 22.6 mW and each partition at 46.3 mW (219.8 mW in all).

Cause
-----

The two grids are alike. Over the core, the straps and cuts of VDD and VSS agree within 1% on M1 to M7 and exactly on M8, M9 and V8; the "M9 strap for VDD and none for VSS" of the earlier grid probe came from where its 20 um window fell. The M8 and M9 straps come in pairs on a 25 um pitch, VSS centred at 23.2 + 25k um and VDD at 26.8 + 25k um, and the bumps sit at 25 + 50k um, so every bump row lies between the two M8 straps of a pair.

``scripts/bump_sources.tcl`` moved each source onto the nearest M9 strap of its net but left it at the bump's y, 1.8 um from its net's M8 strap and its V8 array. In the analysis network (``write_pg_spice``), the M9 node just north of a via array had no link back to it and reached the grid only through about 23 um of M9 to the next crossing. Every VSS source lay north of its array and every VDD source south of its own, so only VSS was fed that way. That sign-off's analysis builds its network the same way is inferred from the matching medians; its network was not read.

Fix
---

Each source now stands where the M9 and M8 straps of its net cross nearest the bump centre, 2.5 um from it, and the script stops if either strap is more than 8 um away. Bump pitch, offset and checkerboard are unchanged. ``signoff/acl_engine.sources.toml`` is written again from the script; the partition's sources are unchanged. ``scripts/flat_ir.tcl`` placed its own bumps by the old rule; it now reads the top's sign-off sources file, as ``make grid-drop`` and ``make supply-probe`` do, through one reader (``scripts/supply_sources.tcl``).

.. list-table::
   :header-rows: 1

   * - Drop, % of 0.7 V
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - worst cell, at (549.5, 60.8 um)
     - 10.96
     - 18.13
     - 10.55
     - 10.47
   * - median over 26,211 instances
     - 1.75
     - 7.31
     - 1.44
     - 1.51
   * - median in the spine centre
     - 4.92
     - 11.93
     - 4.51
     - 3.48
   * - worst partition pin (``u_bank1``)
     - 2.47
     - 8.11
     - 2.16
     - 2.30

``make supply-probe`` checks that every source lies on its own net's M9 strap over that net's M8 to M9 vias. It passes on the new sources and failed on the old file with 96 faults, each source 1.0 um from its via; ``make supply-probe-bad`` sees it fail on a source moved 2 um off its strap and on sources put back at the bump rows. ``make grid-drop-bad`` sees the analysis stop on a sources file without VSS.

Not checked
-----------

The top still exceeds its 1.6% share on both rails: the partition pins alone take about 2%, and the spine centre's grid needs work of its own. The power here is vectorless and scaled, on an early placement, so only the comparison between rails and between the two source files stands; sign-off's own figure after the fix waits for the routed top. The partition's grid has no such asymmetry (straps and cuts within 1%, medians 0.152% and 0.160%), and its excess VSS drop in run 14's flat analysis came from the top's sources. ``make flat-ir`` on run 17's routed top placed its 48 bumps a rail exactly at the sign-off points, each a 1.6 um square, and ``flat-ir-bad`` left out 44 bumps as before; that run had no sign-off power table in ``build/signoff`` and fell back to vectorless activity (431.3 mW), so its drop figures are not the flat drop result and are not quoted.
