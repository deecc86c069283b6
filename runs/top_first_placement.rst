Top: first placement on a provisional tile view
===============================================

The top was first placed before the tile had views, on a stub tile of about
75 um whose Liberty gave each pin the tile's whole port budget. That run set
up the floorplan, grid, bumps and scan stitching, but its timing is the sum of
budgets and its outline follows the stub, not the tile as built.

Placed timing at SS after repair::

  func WNS -234.9 ps, TNS -54.4 ns, hold +36.1 ps

By group, the worst paths were a tile-to-tile scan link timed in the
functional mode (-235 ps), ``disp_credit`` to the west port (-221 ps), the
dispatch switch to ``u_pipe7`` (-126 ps), ``disp_done_tag`` (-126 ps), the
register file outputs (about -116 ps) and the result broadcast from
``u_pipe0`` to ``u_pipe3`` (-104 ps). The stub's clock-to-output of 197 ps
stood in for the tile's budget of 115 ps on the result path.

The top placed 16,960 standard cells against the estimate of 13,000, most of
them port buffers and repeaters. The run was repeated on the routed tile's
views; see the table of runs.
