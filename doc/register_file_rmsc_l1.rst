Rysy-RMSC window register file, one-lane derivative rmsc_l1
===========================================================

The one-lane derivative ``rmsc_l1`` keeps the window register file of
``rmsc`` with its slots, delays and clock gates, and drops lane 1's read
ports: the classifier's 30 ports and lane 0's 25 remain. Lane 0 reads the
left pixel's taps (window columns 0 to 4) in cycle 7 of a release and the
right pixel's (columns 1 to 5) in cycle 8, as the datapath notes on one lane
describe. The read of the right pixel
is steered by the release's cycle-8 flag (``valid[8]``) beside the one-hot
slot selects, so that flag is counted with the select registers. The
storage, the read ports and the AND-OR read muxes are described in the
register file notes of ``rmsc``. These notes give the figures of the
derivative's signed-off layout, run |wrf_run|, where a read takes one
``clk`` cycle of |wrf_period|.

The worst read path at SS has |wrf_setup_worst| of setup slack, from
|wrf_setup_start| (|wrf_setup_kind|) to |wrf_setup_end|, against +215.9 ps
in ``rmsc``'s run ``signoff-4``. At FF the worst hold slack of a read path
is |wrf_hold_worst|, from |wrf_hold_start| (|wrf_hold_kind|) to
|wrf_hold_end|. Read bits cost |wrf_cells_per_bit| cells under ``u_wrf/``
on average, and |wrf_sram|.

The figures are written with ``make wrf-report LEVEL=rmsc_l1
RUN_NAME=NAME`` after a sign-off run of the derivative.

Figures
-------

.. include:: register_file_figures_rmsc_l1.rst
