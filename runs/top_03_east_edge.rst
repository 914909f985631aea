Top run 03: congestion at the east edge
=======================================

The first global route of the top overflowed by 327 tracks on 314 gcell edges. Of the 191 places in
the router's congestion report, 175 lay in the last 45 um of the east edge, on nets such as
``ft_out_data[*]`` and ``m_line_tkeep[*]``:

::

    violation type: Horizontal congestion
        comment: capacity:21 usage:25 congestion:4
        bbox = (517.5600, 193.2300) - (518.1300, 193.8000) on Layer -

The east pins had been spread over 67 um, at 45% of the M4 and M6 tracks, and the exclusive regions
of the output assembler and the second feedthrough stage reached the core's edge. The port buffers
join no region, so they were pushed west of the regions, and every port net ran back across its
region to its pin.

The fix spreads the east pins over the same span as the west pins (102.5 um, 30% of the tracks),
places the regions at 25% density instead of 35%, and leaves a strip along each side edge for the
port buffers, sized from the port count and the smallest buffer (5.2 um west, 3.5 um east).

=========================  =========  =========  =========  =========
Global route               run 03a    run 03b    run 03c    run 03d
=========================  =========  =========  =========  =========
placement density          0.50       0.50       0.42       0.42
east pins span (um)        67.3       102.5      102.5      102.5
region density             35%        25%        25%        25%
port buffer strips         none       none       none       5.2, 3.5 um
overflow (tracks)          327        234        116        81
congested places           191        187        97         77
of these at the east edge  175        69         58         0
=========================  =========  =========  =========  =========

What remained after run 03d stood at the dispatcher, at the west end of the spine (top run 04).
