Probe runs of release 1.9: interface statements measured on the RTL
===================================================================

Run ``probe-1.9`` measured on the RTL the behaviour that release 1.9's
interface and specification now state (issue of one false statement and
eight gaps). The bench was a private copy of the testbench with print-only
monitors on the handshakes, resets and STATUS samples and one extra command
that holds ``aresetn`` low for one ``aclk`` cycle and times the next SOF
against its edge E. Every run ended in BENCH PASS against the reference
model. The probe bench and its cases are not committed, so these figures are
not rebuilt by make.

Frame time
----------

Three equal frames back to back with ``out_ready`` high, clk cycles between
the edges that take their SOF beats (the two spacings were equal in every
group):

===  =========  ============  ====================  =====================
W    H          edges (L, R)  two lanes             one lane
===  =========  ============  ====================  =====================
16   8, 12, 40  1, 1          91, 123, 347          179, 243, 691
64   8, 12, 40  1, 1          355, 483, 1,379       707, 963, 2,755
768  8, 12, 40  1, 1          4,227, 5,763, 16,515  8,451, 11,523, 33,027
64   12         0, 1          483                   963
16   8          1, 0          90                    177
64   12         1, 0          482                   961
768  12         1, 0          5,762                 11,521
64   12         0, 0          482                   961
===  =========  ============  ====================  =====================

Two lanes give ``(H+3)*W/2 + 3``, and ``+ 2`` with an interior right side.
One lane gives ``(H+3)*W + 3``, and ``+ 1`` with an interior right side.

AXI reset and the committed set
-------------------------------

W 32, H 8, left side interior committed, ``aresetn`` low for one ``aclk``
cycle (edge E), a W 32 frame with its SOF taken at clk edges E-2 to E+4, on
both lane counts:

===============  =================================  ==============
SOF taken at     output                             STATUS after
===============  =================================  ==============
E-2 to E+1       112 beats, the committed W 32      0x0000_0001
E+2 to E+4       none, the reset values (W 768)     0x0000_0201
===============  =================================  ==============

Core reset and dropped beats
----------------------------

- With ``rst_n`` low for 10 and 40 cycles and the block idle, every STATUS
  read inside the reset returned 0x0000_0005 (``idle`` and ``core_reset``),
  at both ``aclk`` phases and both lane counts.
- A beat without SOF taken while idle, with and without EOL, at both phases:
  ``u_seq.idle`` is 0 for two clk cycles after the edge that takes it, the
  STATUS sample for one ``aclk`` cycle, and STATUS then reads 0x0000_0101.
