Design checks
=============

``make checks`` at commit 3a611cf, on the layouts that both whole sign-off runs
read (``search_signoff.rst``, third run, and ``top_signoff.rst``, second run).
A clean checkout of commit 99a8332 rebuilt the same layouts through
``.ci/run`` and gave the same figures. The checks and their limits are
described in Design checks (``doc/checks.rst``). Every check passed::

    flat_timing func slow: setup WNS 0.721 ns, hold WNS 0.324 ns: PASS
    clock_checks func slow: clk_fast insertion 2.320 skew 0.225, clk_half insertion 2.334 skew 0.455, clk_quarter insertion 2.474 skew 0.278, crossing 0.122, clock slew margin 0.506: PASS
    flat_timing func fast: setup WNS 1.880 ns, hold WNS 0.118 ns: PASS
    clock_checks func fast: clk_fast insertion 1.004 skew 0.079, clk_half insertion 1.003 skew 0.159, clk_quarter insertion 1.103 skew 0.141, crossing 0.051, clock slew margin 0.342: PASS
    flat_timing shift slow: setup WNS 8.382 ns, hold WNS 0.082 ns: PASS
    clock_checks shift slow: clock slew margin 0.506: PASS
    flat_timing shift fast: setup WNS 8.619 ns, hold WNS 0.016 ns: PASS
    clock_checks shift fast: clock slew margin 0.342: PASS
    utilization sfs_search: 49.8% of the core less the memories, limit 52.0%: PASS

The crossing arrival report (``build/checks/crossings_slow.rpt``), one line a
partition and direction at the slow corner. A positive difference means that
the clk_fast register is clocked later::

    top       clk_fast    -> clk_half    pairs    1  min   0.104  max   0.104
    u_search0 clk_fast    -> clk_half    pairs  152  min   0.048  max   0.102
    u_search0 clk_fast    -> clk_quarter pairs  117  min  -0.072  max  -0.045
    u_search0 clk_half    -> clk_fast    pairs  139  min   0.050  max   0.108
    u_search0 clk_quarter -> clk_fast    pairs  135  min  -0.103  max  -0.030
    u_search1 clk_fast    -> clk_half    pairs  152  min   0.048  max   0.102
    u_search1 clk_fast    -> clk_quarter pairs  117  min  -0.077  max  -0.050
    u_search1 clk_half    -> clk_fast    pairs  139  min   0.049  max   0.107
    u_search1 clk_quarter -> clk_fast    pairs  135  min  -0.108  max  -0.035
    u_search2 clk_fast    -> clk_half    pairs  152  min   0.053  max   0.107
    u_search2 clk_fast    -> clk_quarter pairs  117  min  -0.045  max  -0.018
    u_search2 clk_half    -> clk_fast    pairs  139  min   0.054  max   0.112
    u_search2 clk_quarter -> clk_fast    pairs  135  min  -0.077  max  -0.003
    u_search3 clk_fast    -> clk_half    pairs  152  min   0.014  max   0.068
    u_search3 clk_fast    -> clk_quarter pairs  117  min  -0.090  max  -0.063
    u_search3 clk_half    -> clk_fast    pairs  139  min   0.016  max   0.074
    u_search3 clk_quarter -> clk_fast    pairs  135  min  -0.122  max  -0.048

At the fast corner every difference lies between -0.051 and +0.041 ns. The
limit is 0.5 ns. ``make checks-fault`` was seen to fail each check on its bad
input in that clean-checkout run.

Thin margins: hold in shift at the fast corner is +16 ps in flat timing, on
the forwarded clock's port, and clk_half's skew at the slow corner is 0.455 ns
of the 0.6 ns allowed, which the flow's own estimate had put at 0.265 ns.
