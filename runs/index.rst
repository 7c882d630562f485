Runs
====

Figures are at SS (0.63 V, 100 C) with 5% derates and the func SDC. Before
the clock tree, clocks are ideal and hold is not judged. Every figure that
involves the SRAMs rests on their typical-only views and is an estimate.

=====  ======================================  =========  ========  =========  =====  ========  =====  ========  ==========
Run    Change                                  Stage      WNS (ps)  TNS (ns)   Hold   Overflow  DRC    Area um2  Instances
=====  ======================================  =========  ========  =========  =====  ========  =====  ========  ==========
01     first synthesis, FFT_MULTS 1 and 2      synthesis  +3        0          n/a    n/a       n/a    17,380    61,458
02     first placement                         placement  -138.9    -12.32     n/a    n/a       n/a    18,921    61,458
03a    LVT only                                placement  -296.7    -16.86     n/a    n/a       n/a    18,735    59,774
03b    prefix adders, ``&nf``                  placement  -159.7    -4.66      n/a    n/a       n/a    19,333    65,916
04     pipelined CORDIC                        placement  0 (+62)   0          n/a    n/a       n/a    20,308    74,590
05     clock tree and routing                  route      0         0          0      0         5      20,841    n/a
06     final database and GDS                  final      0         0          -25.9  0         5      20,841    83,045
07     first full sign-off                     sign-off   +32.2     0          -2.5   0         5      20,662    83,045
08     IR drop on trial grids                  IR         n/a       n/a        n/a    n/a       n/a    n/a       n/a
09     second full pass, sign-off              sign-off   +29.4     0          +5.6   0         37     20,831    85,394
10     grid within the deck's widths           sign-off   +27.6     0          +7.1   0         0      20,756    84,993
11     M6 edge ties; delay-line check          sign-off   +21.3     0          +2.4   0         0      20,702    84,255
12     release 1.0, clean checkout             sign-off   +21.3     0          +2.4   0         0      20,702    84,255
13a    power split, IR trials on run 12        IR         n/a       n/a        n/a    n/a       n/a    n/a       n/a
13     gated SRAMs, delay line in row S        sign-off   +24.6     0          -7.6   0         0      20,918    86,084
14     release 1.1, two route margins          sign-off   +25.3     0          +8.7   0         0      21,059    88,019
15     fanout bound, slew met                  sign-off   +18.7     0          +5.7   0         0      21,098    88,598
16     ``make signoff``, clean, at c64ec42     sign-off   +18.7     0          +5.7   0         0      21,098    88,598
17     ``mutants`` tried again, sources only   mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
18     ``mutants`` third try, sources only     mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
19     ``mutants`` fourth try, sources only    mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
20     ``mutants`` fifth try, sources only     mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
21     ``mutants`` sixth try, sources only     mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
22     ``mutants`` seventh try, sources only   mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
23     ``mutants`` eighth try, sources only    mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
24     ``mutants`` ninth try, sources only     mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
25     ``mutants`` tenth try, sources only     mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
26     ``mutants`` eleventh try, sources only  mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
27     ``mutants`` twelfth try, sources only   mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
28     ``mutants`` 13th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
29     ``mutants`` 14th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
30     ``mutants`` 15th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
31     ``mutants`` 16th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
32     ``mutants`` 17th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
33     ``mutants`` 18th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
34     ``mutants`` 19th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
35     ``mutants`` 20th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
36     ``mutants`` 21st try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
37     ``mutants`` 22nd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
38     ``mutants`` 23rd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
39     ``mutants`` 24th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
40     ``mutants`` 25th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
41     ``mutants`` 26th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
42     ``mutants`` 27th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
43     ``mutants`` 28th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
44     ``mutants`` 29th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
45     ``mutants`` 30th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
46     ``mutants`` 31st try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
47     ``mutants`` 32nd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
48     ``mutants`` 33rd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
49     ``mutants`` 34th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
50     ``mutants`` 35th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
51     ``mutants`` 36th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
52     ``mutants`` 37th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
53     ``mutants`` 38th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
54     ``mutants`` 39th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
55     ``mutants`` 40th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
56     ``mutants`` 41st try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
57     ``mutants`` 42nd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
58     ``mutants`` 43rd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
59     ``mutants`` 44th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
60     ``mutants`` 45th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
61     ``mutants`` 46th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
62     ``mutants`` 47th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
63     ``mutants`` 48th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
64     ``mutants`` 49th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
65     ``mutants`` 50th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
66     ``mutants`` 51st try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
67     ``mutants`` 52nd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
68     ``mutants`` 53rd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
69     ``mutants`` 54th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
70     ``mutants`` 55th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
71     ``mutants`` 56th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
72     ``mutants`` 57th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
73     ``mutants`` 58th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
74     ``mutants`` 59th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
75     ``mutants`` 60th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
76     ``mutants`` 61st try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
77     ``make signoff``, clean, new machine    sign-off   +18.7     0          +5.7   0         0      21,098    88,598
78     ``mutants`` 62nd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
79     ``mutants`` 63rd try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
80     ``mutants`` 64th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
81     ``mutants`` 65th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
82     ``mutants`` 66th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
83     ``mutants`` 67th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
84     ``mutants`` 68th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
85     ``mutants`` 69th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
86     ``mutants`` 70th try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
87     ``mutants`` 71st try, sources only      mutants    n/a       n/a        n/a    n/a       n/a    n/a       n/a
88     RESET and re-seed repairs               sign-off   +17.4     0          +5.3   0         0      21,074    88,249
89     ``make signoff``, clean, at aa286d9     sign-off   +17.4     0          +5.3   0         0      21,074    88,249
90     ``make signoff``, clean, at 5b673f2     sign-off   +17.4     0          +5.3   0         0      21,074    88,249
=====  ======================================  =========  ========  =========  =====  ========  =====  ========  ==========

Areas include the 9,597 um2 of macros (run 01 gives Liberty's figure). The
records are ``01_first_synthesis.rst`` to ``90_tests.rst``, with the IR
split of run 11 in ``11_ir_diagnosis.rst`` and the power split of run 12 in
``13_power_diagnosis.rst``. Runs 05 and
06 give the flow's own timing, which up to run 10 was reported without the
extracted parasitics (see the run 11 record), runs 07, 09 to 16, 77 and 88 to 90 the
signoff command's (setup at SS, hold at the worse of SS and FF). DRC counts
the router's violations up to run 07 and the deck's judged markers after the
GDS carried the routing (run 09: 37 of M7.W.2). A route of run 09 that ran out
of memory is described in its record.
