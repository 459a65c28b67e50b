0601
076b
0802
0900
10e0
11fd
128e
1300
1400
1811
1988
1afb
1bff
2000
2135
22c4
23fd
24ff
282c
29ef
2a08
2b00
30e0
31fd
328e
3300
3400
3811
3988
3afb
3bff
0501
0600
0794
0802
0900
1020
1102
1271
13ff
14ff
18ef
1977
1a04
1b00
2000
21cb
223b
2302
2400
28d4
2910
2af7
2bff
3020
3102
3271
33ff
34ff
38ef
3977
3a04
3b00
0501
