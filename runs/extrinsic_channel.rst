==========================================
Global routing through the SRAM channels
==========================================

The first full pass at two lanes, on the 2,557 by 1,421 um core, stopped in
global routing:

.. code-block:: text

   [WARNING GRT-1285] 601 nets must cross the edge of the area from (1555.2, 698.4)
   to (2325.6, 784.8) um, but at these settings the router counts 435 tracks
   across it, so the route can't finish. Macros there: u_ext_store.u_bank_2.u_macro,
   u_ext_store.u_bank_3.u_macro.
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the channel between the lower pair of the extrinsic stack. Every
overfull gcell lay between x = 2,150 and 2,350 um at the channel's east
mouth, with horizontal demand up to 36 wires on 20 tracks. A count of the nets
with pins both inside and outside the channel gave 599, and the names showed
the cause: global placement had put deinterleaver, demapper and lane
registers into the channel, next to the SRAM pins, because the halos keep
cells off the backs and ends of the SRAMs only. Their nets then had to leave
through the channel's ends, which the SRAM pins need for their own wires.

Capacity alone did not cure it. Both tries kept the placement and changed
only the layer adjustments:

.. list-table::
   :header-rows: 1

   * - adjustments (Metal2, Metal3, Metal4 and Metal5)
     - overflow after repair
     - WNS (ns)
   * - 0.65, 0.5, 0.15, 0.15
     - route stopped
     -
   * - 0.65, 0.3, 0.15, 0.15
     - 335
     - 0.517
   * - 0.15 on every layer
     - 45
     - -0.147

The fix is a soft placement blockage over each of the four channels, made with
the stacks in the floorplan. Global placement keeps logic out of them, while
the SRAM output buffers and the ties of the BIST pins, which legalization
places, still stand next to their pins. With the first set of adjustments
global routing then ended with no overflow (22 gcell edges over the adjusted
capacity, all with free tracks), and detailed routing finished with no
violation in 12 s.
