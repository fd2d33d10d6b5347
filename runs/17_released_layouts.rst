Released layouts rebuilt
========================

Release 1.2 makes the core period a parameter of the constraints and adds
settings to the top's flow, each with release 1.0's value as default. Releases
1.0 and 1.1 must still rebuild their final DEF and netlists of both levels
byte for byte, so we compared the eight files against a clean build of the
released flow after each change.

Reference
---------

A clean clone of e7eb2c3 (the last commit of release 1.1's work) built
``make signoff-layouts`` into an empty build folder. Its sums equal those of
the build that release 1.1 was signed off on, and they are kept in
``runs/release_layouts.sha1``::

    3b5d47c89f996b7fa879f1e325b041081cfdee13  build/pbl_stream/6_final.def
    a4438a00cb07c2f6803f1024ed54f48f8807e4ab  build/pbl_stream/6_final.v
    ce36aa45033798f6042451efff84803ebcffbf7d  build/pbl_top/6_final.def
    cdaf32b519792f1476d0a3f2bcb80001344c7661  build/pbl_top/6_final.v
    f2df759c0c203bab5a9519299ca7e9a8d2281d4f  build/pbl_stream_hang/6_final.def
    7b2875d0ee37ac55eff13cd3d322d8991fd53a15  build/pbl_stream_hang/6_final.v
    ce36aa45033798f6042451efff84803ebcffbf7d  build/pbl_top_hang/6_final.def
    cdaf32b519792f1476d0a3f2bcb80001344c7661  build/pbl_top_hang/6_final.v

``make signoff`` now compares these sums after building the 1.0 and 1.1
layouts (``release-layout-sums``) and fails on any difference.

Comparisons
-----------

Each comparison is a copy of the working tree, built from an empty build
folder with ``make signoff-layouts``.

==  ============================================================  ===============
#   Change against the reference                                  1.0 and 1.1
==  ============================================================  ===============
1   every period, bound and uncertainty from ``CORE_PERIOD_NS``,  all 8 equal
    7.142 ns by default
2   as 1, and the partition's hold-side input budget as 1.4% of   1.0's four
    the period down to the picosecond (0.099 ns for 0.1 ns)       files differ
3   as 1, the budget to the half picosecond (0.1 ns exactly),     all 8 equal
    the top's hold repair through one procedure, the grade's
    make and settings (commits 7d30ded, 9f232bf, c40669a)
==  ============================================================  ===============

Comparison 2 shows that a 1 ps change in one input delay is enough to move
the partition's hold repair, and the change in the partition then reaches the
top through its views. The half-picosecond rounding keeps 0.1 ns for 7.142 ns
and gives the 0.0875 ns that the sign-off command asks for at 6.25 ns. In
comparison 2 the release layout check failed as it must::

    build/pbl_stream/6_final.def: FAILED
    build/pbl_stream/6_final.v: FAILED
    build/pbl_top/6_final.def: FAILED
    build/pbl_top/6_final.v: FAILED
    RELEASE LAYOUT FAIL: release 1.0 no longer rebuilds byte for byte

Comparison 3 holds the grade's final flow and settings. The grade adds no
RTL patch (run record *Speed grade 160 MHz, timing by class*), so 1.1's
sources are unchanged as well.

Not covered
-----------

- Only the final DEF and netlists are compared. The GDS, views and
  parasitics follow from them through unchanged scripts, and were not
  compared.
