=====================================
Headroom for the next stepping
=====================================

The headroom check times the routed base once with the next stepping's
budgets, 4.1 ns on the sample-in ports and 4.5 ns on the LLR-out ports, and
asks for 1.3 ns of base slack on each group (0.5 ns at the new budgets).
``llr_ready`` drives the load enable of the LLR port flops directly, so its
path is the shortest of the four and the first to run out. On the layout of
the clock tree at 800 um it failed:

.. code-block:: text

   Startpoint: llr_ready (input port clocked by clk)
   Endpoint: u_demapper.llr_data[10]$_DFFE_PP0P_
      1.850    1.850   clock network delay (propagated)
      4.500    6.350 v input external delay
      0.210    6.672 v input40/X (sg13g2_buf_1)
      0.231    6.903 ^ remap10075/Y (sg13g2_nor2b_1)
      0.254    7.157 ^ rebuffer2793/X (sg13g2_buf_1)
      0.408    7.565 ^ rebuffer2797/X (sg13g2_buf_2)
      0.290    7.854 v rebuffer2794/Y (sg13g2_inv_4)
      0.219    8.074 ^ rebuffer2795/Y (sg13g2_inv_1)
      0.252    8.326 ^ rebuffer6424/X (sg13g2_buf_1)
      ...
      1.711    9.849   clock network delay (propagated)
               0.333   slack (MET)

The demapper's output stage stands in the east band by its pins, as planned,
so the wire is short. The time goes into the buffer tree of the select, which
reaches the 26 port flops and the stall logic, and into a capture clock 0.14
ns earlier than the mean. The flow timed these ports with the block's own
budgets, under which the path had 1.1 ns to spare, so no repair touched it.

The fix is a flow-only constraint file read after the block's constraints in
every stage. It sets the sample-in and LLR-out delays 1.3 ns above the
budgets, so placement and repair keep that slack. Sign-off and the headroom
check still read the block's constraints alone.

.. list-table::
   :header-rows: 1

   * - ports
     - base slack before (ns)
     - base slack after (ns)
   * - sample-in inputs
     - 3.454
     - 3.235
   * - ``smp_ready``
     - 3.541
     - 3.652
   * - ``llr_ready``
     - 1.133
     - 2.295
   * - LLR outputs
     - 2.797
     - 2.871

The worst setup slack of the block was 0.924 ns with the change, against
1.149 ns without it on the netlist before the RTL change, because repair now
spends area and slack of other paths on these ports.
