top-route-1: first clock tree and global route of the top
=========================================================

The top was placed again on the timing models of the routed partition and
taken through its clock tree and global route. Both global routes overflowed,
and neither went on to detailed routing.

Clock tree. Each partition clock pin is a branch behind its own BUFx12f, and
the branch counts the partition's insertion from its slow model (238.7 ps for
``clk``). The tree builder brings the partition pins to about 430 ps at SS, so
the top's own registers were delayed by 422 BUFx2 to about 667 ps. The first
tree left leaf buffers at their branch points, up to 200 um from their
registers::

    Register clock pins: slew at most 181.7 ps
    5_cts at ss: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 11.4 ps
    5_cts at ff: setup WNS 169.5 ps, TNS 0.0 ps; hold WNS 9.9 ps

Moving 1,017 leaf buffers to the middle of their registers took the worst
clock slew at SS to 136.3 ps, and a leaf buffer of their own for the registers
still over 55 ps took it to 54.4 ps.

Global route, first attempt. The descriptor and result pins stood along 80% of
the west and east edges and the north pins along 30% of the north edge::

    M2    1987807  359300  18.08%   2 /  0 / 22080
    M6     605761   69526  11.48%   7 /  1 /  6632
    Total 9240454  855692   9.26%  10 / 12 / 41985

Every overflowing gcell edge has a capacity of zero and lies over a partition.
The worst nets were port nets (``scan_in``, ``res_data``, ``scan_out``): their
port buffers stood in the 6 um strips beside the outer partitions or in the
channels, and their routes crossed partitions. The global router gives no
capacity to any layer over a partition, M7 included, and the result did not
change with every obstruction of the abstract removed, so the top cannot
route over its partitions.

Global route, second attempt. With the port pins within the spine's height
and the north pins at 45% to 55% of the edge, overflow fell to 19,785, all
over partitions 1 and 2. Nets of cells that the placer had put in the strip
north of the partitions crossed a partition on their way to the spine; the
router searches only near a net's bounding box, which does not reach the
middle channel. The next run keeps cells out of the edge strips and puts the
north pins above the middle channel only.
