=============================
Hold at the SRAM data inputs
=============================

Hold was repaired after the clock tree and again on the global routes, with a
margin of 0.1 ns and scan_en free so that the shift paths were included. On
the routed layout, with extracted wires, the fast corner then showed:

.. code-block:: text

   Startpoint: u_sample_store.word_data[18]$_DFFE_PP0P_
   Endpoint: u_sample_store.u_bank_0.u_macro
               0.022   slack (MET)

Every path under 0.07 ns ended at an ``A_DIN`` pin of the sample store. The
extracted wires from the hold buffers to the SRAM pins are faster than their
estimates on the global routes, and the SRAM asks up to 0.5 ns of hold at the
fast corner, so these paths lost 0.12 ns between the two. A margin of 0.15 ns
on the global routes left 0.026 to 0.074 ns, depending on the placement.

The fix is a repair on extracted wires after detailed routing, with the same
margins. It added 66 hold buffers and rerouted them without a violation.

.. list-table::
   :header-rows: 1

   * - flow
     - hold, fast (ns)
     - WNS, slow (ns)
   * - margin 0.1 ns, no repair after routing
     - 0.022
     - 0.817
   * - margin 0.15 ns, no repair after routing
     - 0.026
     - 1.036
   * - margin 0.15 ns, repair after routing
     - 0.151
     - 1.036

The figures are the router's, on its own extraction at nominal RC. Sign-off
extracts again, with the fast corner at 0.88 times the nominal capacitance.
