Fill buffer depth
=================

The fill write buffer's depth (``FILL_DEPTH``, accepted from 2 to 6) moves
the bank's size most, and it is set from the first synthesis to come nearest
the planned 21,000 cells per partition.

======= ============= ============ ==================== ==========
depth   run           synthesised  placed cells         cell area
======= ============= ============ ==================== ==========
4       B2            12,691       15,027               2,293.0 um2
6       B3            16,307       18,255               2,857.6 um2
======= ============= ============ ==================== ==========

Each entry adds 562 flops for the line and its address, its own clock gate
and its share of the write mux, about 1,800 cells. Depth 6 is the nearest
to 21,000 within the range and is used from c8cbbe1. The synthesised count
is Yosys's, with the six macros counted as cells.
