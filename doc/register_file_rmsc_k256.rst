Rysy-RMSC window register file, derivative rmsc_k256
====================================================

The derivative ``rmsc_k256`` keeps ``rmsc``'s window register file as it
is: the same slots, delays, clock gates and read ports (the classifier's
and both lanes'), since only the kernel stores differ. The storage, the
read ports and the AND-OR read muxes are described in the register file
notes of ``rmsc``. These notes give the figures of the derivative's
signed-off layout, run |wrf_run|, where a read takes one ``clk`` cycle of
|wrf_period|.

The worst read path at SS has |wrf_setup_worst| of setup slack, from
|wrf_setup_start| (|wrf_setup_kind|) to |wrf_setup_end|. At FF the worst
hold slack of a read path is |wrf_hold_worst|, from |wrf_hold_start|
(|wrf_hold_kind|) to |wrf_hold_end|. Read bits cost |wrf_cells_per_bit|
cells under ``u_wrf/`` on average, and |wrf_sram|.

The figures are written with ``make wrf-report LEVEL=rmsc_k256
RUN_NAME=NAME`` after a sign-off run of the derivative.

Figures
-------

.. include:: register_file_figures_rmsc_k256.rst
