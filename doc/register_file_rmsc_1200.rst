Rysy-RMSC window register file, speed grade rmsc_1200
=====================================================

The 1.2 GHz grade ``rmsc_1200`` has the same window register file as
``rmsc``: the storage, the read ports and their selects, and the AND-OR read
muxes are described in the register file notes of ``rmsc``. These notes give
the figures of the grade's signed-off layout, run |wrf_run|, where a read
takes one ``clk`` cycle of |wrf_period|.

The worst read path at SS has |wrf_setup_worst| of setup slack, from
|wrf_setup_start| (|wrf_setup_kind|) to |wrf_setup_end|, against +215.9 ps
in ``rmsc``'s run ``signoff-4``. As there, the select paths are the long
ones: a select bit reaches its 100 mux inputs through a chain of repair
buffers, which takes about 300 ps of the worst path (stage table below). At
FF the worst hold slack of a read path is |wrf_hold_worst|, from
|wrf_hold_start| (|wrf_hold_kind|) to |wrf_hold_end|. Read bits cost
|wrf_cells_per_bit| cells under ``u_wrf/`` on average, and |wrf_sram|.

The figures are written with ``make wrf-report LEVEL=rmsc_1200
RUN_NAME=NAME`` after a sign-off run of the grade.

Figures
-------

.. include:: register_file_figures_rmsc_1200.rst
