F1: first pass on the RTL with synchronized reset assertion
==========================================================

Run F1 took the RTL of 7de067b (reset assertion synchronized, ``CONTROL.ENABLE``) through synthesis,
placement, the clock tree and global route with ``make grt THREADS=8``, then into detailed routing on 12
threads. It was stopped in the router's third iteration, once run F2 on the next RTL was ready to route,
because two routing runs do not fit in memory together.

The first placement of this RTL failed on the reset-gated AXI outputs (-78.6 ps): a ``set_max_delay`` to an
output port has the port's output delay taken off, which left 9 ps from ``axi_rst_n`` to the 900 ps AXI
outputs. The bounds to the gated outputs now add the output delay to the 909 ps, and the run was restarted.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
   * - placement (``func``)
     - -25.8
     - -825.6
     -
     - 34,685
   * - clock tree
     - -46.8
     - -1,238.5
     - +3.8
     - 7,352 hold buffers
   * - global route
     - -23.6
     - -360.9
     - +3.7
     - 43,786

Global route had no overflow (M2 20.6%, M6 20.3%, 12.8% in all). Detailed routing left 21,596 violations
after its first iteration (15 minutes, 22.0 GB at peak) and 3,991 after the second (18 minutes).

Diagnosis
---------

After the tree and after global route every failing path ran from ``smem_meta_valid`` into
``u_meta.write_word`` (61 and 29 endpoints) or ``u_meta.meta_ready``::

    410.00  824.83 v input external delay
     37.91  871.74 v hold13839/Y (BUFx2_ASAP7_75t_R)
     44.08  915.81 v hold12111/Y (BUFx2_ASAP7_75t_R)
     ...    seven levels through the accept select of 64 bits
            -46.85   slack (VIOLATED)

The link's valid picked the word to write between the held head and the arriving word deep inside the
select, and the next value of the ready went through the busy flags of the next tile after the accept. Two
hold buffers at the input, for the flops of the late gated clocks, take 82 ps of the 452 ps left after the
input budget.

Fix
---

In 44a6329 both next values are formed from registers, and the valid only picks the result at the last
select. The logic is unchanged and the bench passes. Run F2 synthesized that RTL: after global route it met
setup at +2.0 ps, and the metadata paths left the worst list.
