Cell count and SAD_COLUMNS
==========================

The first full synthesis of the RTL at commit 0fd3757 was run with the flow's
own settings (flow/config.mk: slang front end, no ABC adder map, LVT and
SLVT, slow corner, DFFHQx4 barred) once for each array width, with only
``SAD_COLUMNS`` changed in a copy of the package::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/size/nN \
        VERILOG_FILES=<copy with SAD_COLUMNS = N> synth
    python3 flow/scripts/synth_cells.py .../synth_stat.txt .../synth_cells.txt

.. list-table::
   :header-rows: 1

   * - SAD_COLUMNS
     - cells
     - buffers and ties
     - cells less buffers and ties
     - flops
     - area (um2, macros included)
     - SLVT share
   * - 4
     - 45,836
     - 2,567
     - 43,269
     - 7,939
     - 14,386
     - 14.1%
   * - 5
     - 52,794
     - 2,988
     - 49,806
     - 8,446
     - 15,255
     - 10.7%
   * - 6
     - 58,377
     - 3,285
     - 55,092
     - 8,946
     - 15,960
     - 12.0%
   * - 7
     - 63,697
     - 3,740
     - 59,957
     - 9,447
     - 16,662
     - 16.1%

Each column of the array costs about 5,600 cells, mostly lane adders and the
accumulators behind them. Five columns come nearest the estimate of about
50,000 cells (49,806 without buffers and ties, 52,794 with them), so
``SAD_COLUMNS`` stays at 5, the planned value, and the specification's
planned size stands. Flops are a sixth of the cells, mostly pipeline and
buffer registers of the refinement array and the block buffers.

These counts are before scan insertion, the clock tree and repair, which add
area but few cells. The standard-cell area at five columns is about 6,830 um2
(15,255 less 8,427 of macros), below the 9,000 um2 that the plan assumed, so
the outline at 54% comes out near 238 x 119 um rather than 254 x 127 um.
