Runs
====

One line per run that decided something. WNS and TNS are setup at ss,
1.60 V, 100 C with 5% OCV and 0.4 ns uncertainty; hold is at ff, -40 C,
1.95 V. Overflow is global-route overflow, DRC the detailed router's
violation count. Area is the synthesized standard-cell area. A dash means
the stage was not reached or the figure was not measured. The records
beside this file give causes and fixes.

===  =======  =============================  ========  ========  =========  ========  ======  ==========
run  commit   stage reached                  WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC     area (um2)
===  =======  =============================  ========  ========  =========  ========  ======  ==========
r01  99a6c30  synthesis, 32 lags             -         -         -          -         -       416,343
r02  99a6c30  global placement, base         -0.675    -3.34     -          -         -       416,343
r03  75585ff  synthesis, 24 lags             -         -         -          -         -       360,067
r04  75585ff  detailed placement, base       -0.011    -0.011    -          -         -       360,067
r04  75585ff  detailed placement, cut        -0.073    -0.073    -          -         -       360,067
r05  856d708  detailed placement, base       -0.115    -0.199    -          -         -       360,067
r05  856d708  detailed placement, cut        -1.334    -9.533    -          -         -       360,067
r06  016b34a  detailed placement, base       +0.030    0.000     -          -         -       360,067
r06  016b34a  detailed placement, cut        -0.070    -0.113    -          -         -       360,067
r07  016b34a  global route, base (trial)     +0.07     0.000     +0.07      0         -       360,067
r07  016b34a  global route, cut (trial)      +0.11     0.000     +0.07      0         -       360,067
r08  6a83b17  global route, base             -         0.000     -          0         -       360,067
r08  6a83b17  global route, cut              -         -         -          286       -       360,067
r08  6a83b17  detailed route pass 2, base    -         -         -          0         32,519  360,067
r08  249c6e9  detailed route pass 0, cut     -         -         -          0         71,069  360,067
r09  5d1d790  power grid, both (edges)       -         -         -          -         -       360,067
r10  64039a6  detailed placement, base       +0.649    0.000     -          -         -       359,542
r10  64039a6  detailed placement, cut        +0.447    0.000     -          -         -       359,542
r10  64039a6  clock tree, base               +0.300    0.000     +0.10      -         -       359,542
r10  64039a6  global route, base             -         -         -          3,399     -       359,542
r10  64039a6  global route, cut              -         -         -          14,341    -       359,542
r11  5e9d21e  global placement, base         -         -         -          -         -       359,542
r12  4bb25bb  detailed placement, base       +1.269    0.000     -          -         -       359,542
r12  4bb25bb  global route, base             -         -         -          2,822     -       359,542
r13  trial    detailed placement, cut        -0.066    -0.114    -          -         -       359,542
r13  trial    global route, cut              -         -         -          5,998     -       359,542
r14  624097b  detailed placement, base       +0.180    0.000     -          -         -       359,542
r14  624097b  detailed placement, cut        +1.017    0.000     -          -         -       359,542
r14  624097b  clock tree, base               +0.200    0.000     +0.10      -         -       359,542
r14  624097b  global route, base             -1.148    -3.797    -          412       -       359,542
r14  d5496cd  global route, base             -         -         -          83        -       359,542
r14  624097b  global route, cut              -         -         -          5,422     -       359,542
r15  79a2344  detailed placement, cut        +0.190    0.000     -          -         -       359,542
r15  79a2344  clock tree, cut                +0.230    0.000     +0.10      -         -       359,542
r15  877c871  global route, cut              -         -         -          850       -       359,542
r16  4742abc  detailed route pass 8, base    -         -         -          83        0       359,542
r16  4742abc  antenna reroute pass 6, base   -         -         -          83        234     359,542
r16  4742abc  detailed route pass 49, cut    -         -         -          850       105     359,542
r17  053eaca  detailed placement, base       +0.234    0.000     -          -         -       358,523
r17  053eaca  detailed placement, cut        +0.485    0.000     -          -         -       358,523
r17  053eaca  global route, base             -0.86     -120.5    -          193       -       358,523
r17  053eaca  global route, cut              -         -         -          8,795     -       358,523
r18  3e555ff  antenna repair at GRT, base    -         -         -          193       -       358,523
r18  c2f955d  global route, cut              -         -         -          6,220     -       358,523
r19  d5fded8  detailed route pass 14, base   -         -         -          193       0       358,523
r19  d5fded8  global route, cut              -         -         -          5,219     -       358,523
r19  d5fded8  antenna round 3 pass 15, base  -0.758    -         -0.020     193       0       358,523
r19  d5fded8  ECO route pass 8, base         +0.042    -         +0.056     193       205     358,523
r20  8a3da23  detailed placement, cut        +1.074    0.000     -          -         -       358,523
r20  8a3da23  global route, cut              -         -         -          2,213     -       358,523
r21  c3d8557  global route, cut              -0.10     -20.3     -          128       -       358,523
r22  d8f5315  detailed route pass 16, cut    -         -         -          128       0       358,523
r22  d8f5315  antenna round 1 pass 30, cut   -         -         -          128       0       358,523
r23  trial    global route, base (met3 0.1)  -0.79     -22.1     -          43        -       358,523
r23  e8a220e  global route, base             -0.740    -23.9     -          0         -       358,523
r23  e8a220e  GRT repair and antennas, base  +0.074    0.000     +0.05      0         -       358,523
r23  e8a220e  global route, cut              -0.49     -24.6     -          0         -       358,523
r23  e8a220e  GRT repair and antennas, cut   +0.06     0.000     +0.08      0         -       358,523
r24  b70dccd  ECO round, base of r19          +0.042    -         +0.056     193       0       358,523
r24  b70dccd  sign-off, base of r19          +0.101    0.000     +0.046     193       0       358,523
r25  e8a220e  GRT repair and antennas, base  +0.074    0.000     +0.05      0         -       358,523
r25  e8a220e  GRT repair and antennas, cut   +0.06     0.000     +0.08      0         -       358,523
r25  b70dccd  antenna round 3, base          -0.180    -         +0.019     0         0       358,523
r25  b70dccd  antenna round 3, cut           +0.149    -         +0.097     0         0       358,523
r25  9c19ecb  ECO round, base                +0.050    -         -          0         0       358,523
r25  9c19ecb  ECO round, cut                 -         -         -          0         8       358,523
r25  6b90a15  sign-off, base                 -4.700    -266.1    +0.049     0         0       358,523
r25  6b90a15  sign-off, cut                  +0.179    0.000     +0.094     0         8       358,523
r26  trial    clock tree, base (far sinks)   -         -         -          -         -       358,523
r26  846561e  GRT repair and antennas, base  -         0.000     -          0         -       358,523
r27  trial    ECO repair on r25, base        +0.059    -         +0.050     0         -       358,523
r27  trial    ECO repair on r25, cut         +0.378    -         +0.057     0         -       358,523
r28  trial    clock tree, base (leaves)      +0.30     0.000     +0.10      -         -       358,523
r28  trial    clock tree, cut (leaves)       +0.18     0.000     +0.10      -         -       358,523
r28  trial    GRT repair and antennas, base  +0.02     0.000     +0.04      0         -       358,523
r28  trial    GRT repair and antennas, cut   +0.08     0.000     +0.05      0         -       358,523
r29  8781ba2  clock tree, base               +0.23     0.000     +0.10      -         -       358,523
r29  8781ba2  clock tree, cut                +0.27     0.000     +0.10      -         -       358,523
r29  8781ba2  GRT repair and antennas, base  +0.06     0.000     +0.05      0         -       358,523
r29  8781ba2  GRT repair and antennas, cut   +0.13     0.000     +0.07      0         -       358,523
r29  8781ba2  antenna round 3, base          -0.272    -         -0.630     0         0       358,523
r29  8781ba2  antenna round 3, cut           -0.362    -         +0.035     0         0       358,523
r29  8781ba2  ECO repair, base (estimate)    +0.111    -         +0.052     0         12      358,523
r29  38e6d07  ECO route attempt 3, cut       -         -         -          0         3,479   358,523
r30  trial    ECO repair on r29, base (10%)  +0.111    -         +0.052     0         -       358,523
r30  trial    ECO repair on r29, cut (10%)   +0.058    -         +0.091     0         -       358,523
r30  ce3938d  ECO round, base                +0.111    -         +0.052     0         0       358,523
r30  ce3938d  ECO round, cut                 +0.058    -         +0.091     0         0       358,523
r30  ce3938d  sign-off, base                 +0.351    0.000     +0.045     0         0       358,523
r30  ce3938d  sign-off, cut                  +0.381    0.000     +0.096     0         0       358,523
r31  4992445  ECO round input, base          +0.229    -         -0.036     0         0       358,523
r31  4992445  ECO round input, cut           -0.219    -         +0.029     0         0       358,523
r31  4992445  sign-off, base                 +0.377    0.000     +0.025     0         0       358,523
r31  4992445  sign-off, cut                  +0.101    0.000     +0.052     0         0       358,523
r32  32e4959  second ECO round, cut          +0.097    -         +0.098     -         0       358,523
r32  32e4959  second ECO round, base         +0.086    -         +0.057     -         0       358,523
r32  32e4959  sign-off, base                 +0.351    0.000     +0.045     -         0       358,523
r32  32e4959  sign-off, cut                  +0.381    0.000     +0.094     -         0       358,523
r33  658b794  global route, base             -         0.000     -          0         -       358,523
r33  658b794  global route, cut              -         0.000     -          0         -       358,523
r33  658b794  detailed route, cut            -         -         -          0         0       358,523
r33  658b794  detailed route, base           -         -         -          0         0       358,523
r33  52307bd  ECO pass 1 input, cut          +0.185    -         +0.069     0         0       358,523
r33  52307bd  ECO pass 2 input, cut          +0.180    -         +0.058     0         -       358,523
r33  6624138  ECO pass 2 input, cut          +0.170    -         +0.059     0         -       358,523
r33  6624138  ECO pass 3 input, cut          +0.168    -         +0.068     0         -       358,523
r33  6624138  ECO pass 1 input, base         -0.100    -         +0.016     0         0       358,523
r33  6624138  ECO pass 2 input, base         +0.019    -         -0.002     0         -       358,523
r35  trial    clock tree (a), base           +0.07     0.000     -0.00      -         -       358,523
r35  trial    clock tree (a), cut            +0.28     0.000     +0.10      -         -       358,523
r35  trial    clock tree (b2), base          +0.23     0.000     -0.00      -         -       358,523
r35  trial    clock tree (b2), cut           +0.12     0.000     +0.10      -         -       358,523
r35  trial    clock tree (d), base           +0.23     0.000     -0.00      -         -       358,523
r35  trial    clock tree (d), cut            +0.28     0.000     +0.10      -         -       358,523
r36  658b794  ECO pass 1 input, cut (r30)     -0.054    -         +0.098     -         -       358,523
r36  658b794  ECO pass 2 input, cut           +0.048    -         +0.096     -         0       358,523
r36  9fcb44c  ECO pass 2 input, cut           +0.067    -         +0.098     -         0       358,523
r37  c296981  ECO pass 2 input, base          +0.256    -         -0.121     -         0       358,523
r37  c296981  ECO pass 2 input, cut           -0.949    -         -0.111     -         0       358,523
r37  c296981  ECO pass 3 input, base          +0.255    -         +0.019     -         0       358,523
r37  c296981  ECO pass 3 input, cut           +0.166    -         -0.097     -         0       358,523
r37  c296981  ECO round end, base             +0.244    -         +0.031     -         0       358,523
r37  c296981  ECO round end, cut              +0.032    -         -0.103     -         0       358,523
r37  d3eb14b  sign-off, base                 +0.381    0.000     +0.026     0         0       358,523
r37  d3eb14b  sign-off, cut                  +0.341    0.000     +0.055     0         0       358,523
r38  1fddc9f  global route, cut (85%)         -         0.000     -          0         -       358,523
r38  9616823  global route, cut (70%)         -         0.000     -          0         -       358,523
r39  3f7c4d3  global route, base (70%)        -         0.000     -          0         -       358,523
r40  a62c5cf  global route, base             -         0.000     -          0         -       358,523
r40  a62c5cf  global route, cut              -         0.000     -          0         -       358,523
r40  a62c5cf  detailed route, base           -         -         -          0         0       358,523
r40  a62c5cf  detailed route, cut            -         -         -          0         0       358,523
r40  926be18  ECO pass 1 input, base         -0.197    -         +0.058     -         0       358,523
r40  926be18  ECO pass 1 input, cut          -0.171    -         +0.028     -         0       358,523
r40  926be18  ECO pass 2 input, base         +0.218    -         +0.045     -         0       358,523
r40  926be18  ECO pass 2 input, cut          +0.051    -         -0.066     -         0       358,523
r40  926be18  ECO pass 3 input, base         +0.206    -         -0.046     -         0       358,523
r40  926be18  ECO round end, base            +0.159    -         +0.061     -         0       358,523
r40  926be18  sign-off, base                 +0.163    0.000     +0.062     0         0       358,523
r41  trial    clock tree (judge), base       -         0.000     -          0         -       358,523
r41  trial    clock tree (judge), cut        -         0.000     -          0         -       358,523
r43  1e9cf5a  detailed placement, base       +1.204    0.000     -          -         -       358,523
r43  1e9cf5a  detailed placement, cut        +0.443    0.000     -          -         -       358,523
r43  1e9cf5a  global route, base             -         0.000     -          0         -       358,523
r43  1e9cf5a  global route, cut              -         0.000     -          0         -       358,523
r43  1e9cf5a  detailed route, cut            -         -         -          0         0       358,523
r43  1e9cf5a  ECO pass 1 input, cut          -0.176    -         +0.058     -         0       358,523
r43  1e9cf5a  ECO pass 2 input, cut          +0.106    -         +0.058     -         0       358,523
r43  1e9cf5a  ECO round end, cut             +0.105    -         +0.056     -         0       358,523
r43  1e9cf5a  sign-off, cut                  +0.395    0.000     +0.056     0         0       358,523
r44  trial    clock tree (judge), base       -         0.000     -          0         -       358,523
r44  trial    clock tree (judge), cut        -         0.000     -          0         -       358,523
r45  0c21aa9  detailed placement, base       +1.474    0.000     -          -         -       358,523
r45  0c21aa9  global route, base             -         0.000     -          0         -       358,523
r46  5272433  detailed placement, base       +1.474    0.000     -          -         -       358,523
r46  5272433  detailed placement, cut        +0.443    0.000     -          -         -       358,523
r46  5272433  global route, base             -         0.000     -          0         -       358,523
r46  5272433  global route, cut              -         0.000     -          0         -       358,523
r46  5272433  detailed route, base           -         -         -          0         0       358,523
r46  5272433  detailed route, cut            -         -         -          0         0       358,523
r46  9107f37  ECO pass 1 input, cut          -0.094    -         +0.058     -         0       358,523
r46  9107f37  ECO pass 2 input, cut          +0.058    -         +0.059     -         0       358,523
r46  9107f37  ECO round end, cut             +0.006    -         +0.053     -         0       358,523
r46  9107f37  sign-off, cut                  +0.006    0.000     +0.051     0         0       358,523
r46  9107f37  ECO pass 1 input, base         +0.064    -         +0.061     -         0       358,523
r46  9107f37  ECO pass 2 input, base         -0.189    -         +0.057     -         0       358,523
r46  9107f37  ECO pass 3 input, base         -0.049    -         +0.038     -         0       358,523
r46  9107f37  ECO round end, base            +0.009    -         +0.072     -         0       358,523
r46  9107f37  sign-off, base                 +0.604    0.000     -0.0007    0         0       358,523
r47  bdac37a  detailed placement, base       +1.474    0.000     -          -         -       358,523
r47  bdac37a  detailed placement, cut        +0.443    0.000     -          -         -       358,523
r47  bdac37a  global route, base             -         0.000     -          0         -       358,523
r47  bdac37a  global route, cut              -         0.000     -          0         -       358,523
r47  bdac37a  detailed route, base (halted)  -         -         -          0         3       358,523
r47  bdac37a  detailed route, cut            -         -         -          0         0       358,523
r47  7925732  ECO pass 1 input, cut          -0.147    -         +0.072     -         0       358,523
r47  7925732  ECO pass 2 input, cut          +0.087    -         +0.074     -         0       358,523
r47  7925732  ECO round end, cut             +0.069    -         +0.078     -         0       358,523
r47  95d336c  sign-off, cut                  +0.364    0.000     +0.077     0         0       358,523
r48  18bd1ae  detailed placement, base       +1.164    0.000     -          -         -       358,523
r48  18bd1ae  global route, base             -         0.000     -          0         -       358,523
r48  18bd1ae  detailed route, base           -         -         -          0         0       358,523
r48  18bd1ae  ECO pass 1 input, base         -0.098    -         +0.074     -         0       358,523
r48  18bd1ae  ECO pass 2 input, base         +0.182    -         +0.076     -         0       358,523
r48  18bd1ae  ECO pass 3 input, base         +0.181    -         +0.077     -         0       358,523
r48  18bd1ae  ECO round end, base            +0.198    -         +0.080     -         0       358,523
r49  a4cf9ae  detailed placement, base       +1.164    0.000     -          -         -       358,523
r49  a4cf9ae  global route, base             -         0.000     -          0         -       358,523
r49  a4cf9ae  detailed route, base           -         -         -          0         0       358,523
r50  9edc383  detailed placement, base       +1.164    0.000     -          -         -       358,523
r50  9edc383  detailed placement, cut        +0.443    0.000     -          -         -       358,523
r50  9edc383  global route, base             -         0.000     -          0         -       358,523
r50  9edc383  global route, cut              -         0.000     -          0         -       358,523
r50  9edc383  detailed route, base           -         -         -          0         0       358,523
r50  9edc383  detailed route, cut            -         -         -          0         0       358,523
r50  9edc383  ECO pass 1 input, base         -0.067    -         +0.083     -         0       358,523
r50  9edc383  ECO pass 2 input, base         +0.138    -         +0.031     -         0       358,523
r50  9edc383  ECO pass 3 input, base         +0.139    -         +0.059     -         0       358,523
r50  9edc383  ECO round end, base            +0.138    -         +0.062     -         0       358,523
r50  9edc383  sign-off, base                 +0.820    0.000     +0.060     0         0       358,523
r50  9edc383  ECO pass 1 input, cut          -0.147    -         +0.072     -         0       358,523
r50  9edc383  ECO pass 2 input, cut          +0.087    -         +0.074     -         0       358,523
r50  9edc383  ECO round end, cut             +0.069    -         +0.078     -         0       358,523
r50  9edc383  sign-off, cut                  +0.364    0.000     +0.077     0         0       358,523
r51  784a6ed  ECO pass 1 input, base         -0.067    -         +0.083     -         0       358,523
r51  784a6ed  ECO pass 2 input, base         +0.173    -         +0.006     -         0       358,523
r51  784a6ed  ECO pass 3 input, base         +0.173    -         -0.000     -         0       358,523
r51  784a6ed  ECO round end, base            +0.175    -         -0.000     -         0       358,523
r51  784a6ed  sign-off, base (trial)         +0.820    0.000     -0.0006    0         0       358,523
r52  d32dc1b  global route, base             -         0.000     -          0         -       358,523
r52  d32dc1b  detailed route, base           -         -         -          0         0       358,523
r52  d32dc1b  ECO pass 1 input, base         -0.090    -         +0.074     -         0       358,523
r52  d32dc1b  ECO pass 2 input, base         +0.203    -         +0.074     -         0       358,523
r52  d32dc1b  ECO pass 3 input, base         +0.201    -         +0.074     -         0       358,523
r52  d32dc1b  ECO round end, base            +0.199    -         +0.073     -         0       358,523
r52  d32dc1b  sign-off, base (trial)         +0.928    0.000     +0.074     0         0       358,523
r53  5fdfdc0  ECO round end, base            +0.199    -         +0.073     -         0       358,523
r53  5fdfdc0  ECO round end, cut             +0.069    -         +0.078     -         0       358,523
r54  119fe06  detailed placement, base       +1.191    0.000     -          -         -       359,783
r54  119fe06  detailed placement, cut        +1.674    0.000     -          -         -       359,783
r54  119fe06  global route, base             -         0.000     -          0         -       359,783
r54  119fe06  global route, cut              -         -         -          98        -       359,783
r54  119fe06  cut, met4 reserve 0 (trial)    -         -         -          61        -       359,783
r54  119fe06  cut, mouth screen (trial)      -         -         -          111       -       359,783
r54  119fe06  cut, met1 reserve 25% (trial)  -         -         -          0         -       359,783
r54  119fe06  detailed route, base           -         -         -          0         0       359,783
r55  e77830e  detailed placement, base       +1.191    0.000     -          -         -       359,783
r55  e77830e  detailed placement, cut        +1.674    0.000     -          -         -       359,783
r55  e77830e  global route, base             -         0.000     -          0         -       359,783
r55  e77830e  global route, cut              -         0.000     -          0         -       359,783
r55  e77830e  detailed route, base           -         -         -          0         0       359,783
r55  e77830e  detailed route, cut            -         -         -          0         0       359,783
r55  e77830e  ECO pass 1 input, base         +0.032    -         +0.027     -         0       359,783
r55  e77830e  ECO pass 2 input, base         +0.057    -         +0.064     -         0       359,783
r55  e77830e  ECO pass 3 input, base         +0.057    -         +0.052     -         0       359,783
r55  e77830e  ECO round end, base            +0.057    -         +0.052     -         0       359,783
r55  e77830e  sign-off, base                 +1.072    0.000     +0.050     0         0       359,783
r55  e77830e  ECO pass 1 input, cut          +0.269    -         +0.033     -         0       359,783
r55  e77830e  ECO pass 2 input, cut          +0.300    -         +0.032     -         0       359,783
r55  e77830e  ECO round end, cut             +0.298    -         +0.037     -         0       359,783
r55  e77830e  sign-off, cut                  +0.541    0.000     +0.036     0         0       359,783
r56  cd49030  clock tree, base               +1.12     0.000     +0.10      -         -       359,783
r56  cd49030  clock tree, cut                +1.37     0.000     +0.10      -         -       359,783
r56  cd49030  global route, base             -         -         -          0         -       359,783
r56  cd49030  global route, cut              -         -         -          0         -       359,783
r56  cd49030  detailed route, base           -         -         -          0         0       359,783
r56  cd49030  detailed route, cut            -         -         -          0         0       359,783
r56  cd49030  sign-off, base                 +0.959    0.000     +0.042     0         0       359,783
r57  fb70452  sign-off, base                 +0.959    0.000     +0.042     0         0       359,783
r57  fb70452  sign-off, cut                  +0.548    0.000     +0.067     0         0       359,783
===  =======  =============================  ========  ========  =========  ========  ======  ==========

r27 repaired r25's routed databases in a scratch session without routing
them again: its figures rest on the extracted SPEF for untouched nets and
on placement estimates for the changed ones (record:
r27_eco_parasitics.rst). r28 ran the clock-tree stage of 28fb1ec on r25's
placed databases and the global-route stage of 8781ba2 after it, in scratch
folders; its global-route figures are estimates on the global routes
(record: r28_clock_leaves.rst).

r29 is the release run of 8781ba2 (record: r29_release.rst). Its figures
after antenna round 3 are the ECO round's, on extracted parasitics, before
its repair. The base's ECO row is the repair's own estimate, with the
router's markers after rerouting the changed nets. The cut's ECO round
stopped in legalisation (DPL-0036) and was restarted at 38e6d07. Both runs
were stopped at landing, before a final database.

r30 is ``make signoff`` of ce3938d in r29's clone, over r29's stages up
to the routed databases: only the ECO round, the final views and sign-off
ran (record: r30_release_eco.rst). Its trial rows are the ECO repair with a
10% margin on r29's routed databases in a scratch session. Its ECO rows
give the repair's own estimate and the router's markers after the round,
and its sign-off rows the sign-off's figures on the final databases.

r31 is a trial of the branch ``cts-gates`` (clock gates beside their
sinks) from r29's placed databases, stage by stage in a work tree of its
own (record: r31_clock_gates.rst). Its ECO-input rows are the routed
databases measured by the ECO round before its repair, and its sign-off
rows the sign-off's figures on its final databases. r32 ran main's ECO
round of 32e4959 a second time on r30's ECO databases (record:
r32_second_eco.rst); its ECO row is the repair's own estimate with the
router's markers after the round. The global route was not redone in r32,
so its overflow is a dash.

r33 is ``make signoff`` begun empty at 658b794 and moved to 52307bd before
its ECO stages (record: r33_closure.rst). Its global-route TNS is the
stage's repaired figure, and its ECO rows are the round's own timer on each
pass's extraction. The cut's ECO stage stopped in its second pass, so
``make signoff`` ended without sign-off, and r33 has no sign-off rows. The
6624138 rows are the ECO stages started again in the same clone with the
fix, outside ``make signoff``, and stopped at landing.

r35 ran variants of main's clock-tree stage on r29's placed databases in
a work tree of its own, and judged each tree with ``scripts/clock_judge.tcl``
(record: r35_clock_judge.rst). Its rows are the tree stage's own figures
on placement parasitics after repair. The hold figure of -0.00 ns in the
base is an SRAM read-data endpoint that r29's tree stage shows as well.

r36 ran the ECO round's passes on r30's cut ECO database in a scratch build
(record: r36_eco_passes.rst). Its rows are the round's own timer on each
pass's extraction, not sign-off: 79, 43 and then 0 slew misses on data nets
once the halfway buffers of 9fcb44c were in.

r37 is the ECO round of c296981 on r33's routed databases in r33's clone,
then ``make signoff`` of d3eb14b there (record: r37_eco_round.rst). Its ECO
rows are the round's own extraction at each pass's input and at the
round's end; the sign-off rows are sign-off's. r38 and r39 ran the
floorplan to global route of branches with density screens, from r33's
synthesis, in builds of their own; their TNS is after the global-route
stage's repair (records: r38_cut_strip_screen.rst,
r39_base_channel_screen.rst).

r40 is ``make signoff`` begun empty of a62c5cf, whose clone was moved to
926be18 (a change to the ECO round alone) before either ECO stage began;
it is not a run of one commit and no release figure (record:
r40_screens_eco.rst). Its ECO rows are the round's own extraction; the
cut's round stopped in its second pass, so the cut has no sign-off row.
r41's rows are the tree stage of fd7f2f5 on copies of r40's placed
databases, judged by ``scripts/clock_judge.tcl`` on a fresh global route;
r42 ran the pass session's placement on r37's pass inputs and has no row
(record of both: r41_r42_tree_and_eco_placement.rst).

r43 is ``make signoff`` begun empty of 1e9cf5a, nothing in its clone
changed during the run (record: r43_r44_cut_round_clean.rst). Its cut
went through a clean ECO round to sign-off; the run was stopped in the
base's detailed route, which has no rows past global route. The ECO
rows are the round's own extraction, the sign-off row sign-off's. r44's
rows are the tree stage of 03b7c95 on copies of r43's placed databases,
judged as r41's were. r45 ran the floorplan to global route of 0c21aa9's
base (a density screen at bank 0's north-west corner) from r43's
synthesis in a work tree of its own; its TNS is after the stage's repair
(record: r45_base_corner_screen.rst).

r46 is ``make signoff`` begun empty of 5272433 (record:
r46_base_routed_round_resumed.rst). The base's ECO round stopped on a tool
error (RSZ-0074) in its third pass, and ``make signoff`` was started again
three times in the same clone and build folder with ``flow/eco.tcl`` taken
from later commits of main; only the ECO round, the final views and
sign-off ran again. Its ECO and sign-off rows are from the last of these,
with 9107f37's round; the cut's round and sign-off gave the same figures
with 5272433's round. It is not a run of one commit.

r53 is ``make signoff`` begun empty of 5fdfdc0. Its placement, tree and
route logs equalled those of r50 (cut) and r52 (base), and both ECO rounds
were clean, the base's at the fourth extraction and the cut's at the third.
The session ended while the final views were written, and its build folder
was lost with the machine, so it has no sign-off rows and no record.

r54 is ``make signoff`` begun empty of 119fe06, the first run of the
outline sized on the stitched netlist and of the lag-array change (record:
r54_r55_new_outline.rst). Its cut stopped at global route, and it was
stopped in the base's ECO round once the fix was found. Its trial rows ran
the cut's global-route stage (and, for the mouth screen, the floorplan to
global route) on its databases in scratch folders. From r54 on, the area
column is the synthesized area of the lag-array change's netlist before scan.

r55 is ``make signoff`` begun empty of e77830e, nothing in its clone
changed during the run (record: r54_r55_new_outline.rst). Its ECO rows are
the round's own extraction at each pass's input, and its sign-off rows
sign-off's figures on the final databases.

r23 ran the global-route stage alone on the clock-tree databases of r17
(base) and r20 (cut) with four layer adjustments, in scratch folders with
two threads; e8a220e commits the two settings that left no congested edge
(record: r23_global_route_reserve.rst). Its setup figures are estimates on
the global routes.

r25 is the release run, ``make signoff`` from an empty build folder (record:
r25_release.rst). Its antenna-round rows give the routed database measured
by the ECO round on its own extraction, its ECO rows the repair's own
estimate and the router's count after the round, and its sign-off rows the
sign-off's figures on the final databases. r26's rows are trials on the
branch ``cts-far-sinks`` (record: r26_clock_slew.rst).

r24 took the routed base of r19 through the ECO round, the final views and
``signoff run`` in a work tree of 893fcc4 with b70dccd's ECO script; its
first ECO attempt stopped at DRT-0352, which b70dccd fixed (record:
r24_base_eco_signoff.rst). Its ECO row gives the repair's own estimate and
its sign-off row the sign-off's figures on the final base.

r19's figures on its last antenna row are those of the routed base,
measured by the ECO round on parasitics extracted at both corners, and its
ECO row gives the repair's own estimate before the reroute, which had not
finished at landing. The base of r19 ran at d5fded8 with the global-route
script of 053eaca, which gives the same database as the committed one.
Neither revision reached a GDS in r17 to r22 (see the record of those
runs).

r16's base, routed clean after pass 8, then had 506 nets over the antenna
ratio, and the repair's 2,137 diodes brought back 25,532 violations in the
first pass of the reroute after them. Both r16 runs were stopped at landing with no routed
database written.

r13 was a trial of the cut from 4bb25bb with the bank cluster's screens
taken out, in a scratch copy that was not committed. r14's base routing at
d5496cd and r15's cut routing at 877c871 reused the placements and trees of
r14 and r15, since only the global-route settings had changed. Setup at the
clock tree is the repaired figure at placement parasitics; at global route
it is estimated from the global routes.

r09 (5d1d790) reran only the power grid of both revisions with the
corrected grid script and compared their pins: 6 of 6 checks pass. It did not
go on to placement.

Landing checks
--------------

``.ci/run`` in a fresh clone of 5d1d790, with an empty home folder, ended
``ci: 10 passed, 0 failed`` in about 15 minutes: signoff's lock, design,
bench, coverage and mutants, the model self-test, the base revision through
global placement with its checks, ``signoff --early`` on both levels, and the
floorplan, scan-shift and four-state checks with their bad inputs. An
earlier clone (6a83b17) ended 8 passed, 2 failed, which commit 249c6e9
fixed. A third clean clone, of 6526f69 (the NCO change), again ended
``ci: 10 passed, 0 failed``.
Clean clones of 05b454e and of 0b1ca52 (the NCO's registered step, the last
RTL commit) each ended ``ci: 10 passed, 0 failed``. Gate-level simulation of
the 0b1ca52 netlist (``signoff run --only size,gatesim`` in that clone)
passed all twelve runs, with the final netlist's item still open.
Clean clones of c3d8557 (the first-pass flow with the bench's power-up
reset) and of 0a6d78a (the landing of r17 to r22) each ended ``ci: 10
passed, 0 failed``, in about six minutes.

r47 is ``make signoff`` begun empty of bdac37a; the ECO and final-view
scripts and the records of main up to 95d336c were pulled into its clone
before either revision's ECO stage began, so it is not one commit. Its
cut reached SIGNOFF OPEN (only ``rebuilt`` open); its base's detailed route
was stopped in its fifty-third iteration at 3 markers on one spot (record:
r47_cut_open_base_route_stopped.rst).

r48 is a trial of the base with the density screen at the east mouth of
the delay macros' channel and the branch ``stage-sdc-order`` merged
(18bd1ae), routed and put through the ECO round in a work tree of its own
(record: r48_base_mouth_screen.rst).
r49 routed the same screen without ``stage-sdc-order`` (a4cf9ae, merged
as 117ae19), in the same way (same record).

r50 is ``make signoff`` begun empty of 9edc383, one commit. Its cut reached
SIGNOFF OPEN with only ``rebuilt`` open, at r47's figures; its base met
setup, hold and clocks and missed electrical on two nets (record:
r50_base_slack_and_clocks_met.rst).

r51 and r52 are trials of the base alone from r50's placement, each in a
work tree of its own: r51 the ECO round's changes on r50's routed base,
r52 d32dc1b from the tree stage on. r52's base passed every design check
at sign-off (record: r51_r52_base_electrical.rst).

r56 is ``make signoff`` begun empty of cd49030, the tree stage that moves
gated trees toward the mean and splits long leaves. Its base passed every
design check but ``rebuilt``, its views were committed (fb70452), and it
was stopped before the cut's sign-off after a second checkout linked to
its build folder began to rebuild there (record: r56_r57_tree_mend.rst).
r57 is ``make signoff`` begun empty of fb70452. Both levels gave SIGNOFF
PASS with no pending row, and the views rebuilt unchanged (same record).
