02: partition power grid was an island
======================================

The first ``make bank-pdn`` gave each SRAM a macro grid with its own M5 and M6 straps. The check failed:

::

    [WARNING PSM-0039] Unconnected instance g_entry\[0\].u_ram_low/u_ram/VDD at location (10.520um, 87.504um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The core grid's straps stop at the macro grids' halos, and the macro grids' M6 ended inside the SRAM outlines, so no SRAM grid touched the core grid. The SRAM grid now keeps only dense M5 straps (2.7 um pitch) tied to the SRAM's M4 rails and to the M6 above, the core's M6 straps run the full width, and a second set of M6 straps at half a pitch covers the SRAM row. After the fix ``check_power_grid`` reports every shape connected on VDD and VSS.

Left open: 872 ``PDN-0110`` warnings (no via between M4 and M5) along one column at an edge of each SRAM, where the M5 pattern meets the outline only partly. Neither DRC nor IR drop has been run on the grid.
