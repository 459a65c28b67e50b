fffd
0001
13f3
03e1
f2fa
89b9
b317
4902
c366
058f
bfdf
f70f
8c50
eba1
748d
00da
4a65
e14e
bc3d
5314
adea
6ba6
1e1e
6636
2633
ac8b
cf29
2cb9
0986
1f1f
724d
2e94
d8fd
e332
399d
d8ae
4527
a005
53b9
1a4a
57a9
2acd
cd10
d672
f06e
f41a
c4e7
0f9c
2a52
623c
85eb
b672
b9eb
c56c
9eab
3a48
8137
784e
aba3
ba05
be16
5bdb
0e68
c307
dc3d
10bf
0d2d
71bf
dabf
1643
c6c8
68a7
3489
70f7
5b29
27ed
8c2d
12dd
ddf1
8d97
ff21
b038
1aa7
eb24
bc92
6ae6
ade7
9054
e948
f3d8
f648
7ad5
55ca
edf0
ba77
5d22
60e3
7094
036a
8958
aeff
5bec
7bb1
046b
147d
7ebf
3b6c
b8ce
4f42
0c3d
a519
8f12
3c78
7582
f46c
fac0
b51c
867d
e3c0
5305
e5c8
9528
178c
8e7d
a8f5
e3e3
6d9a
91ee
8287
0e99
01e3
0df4
4372
881b
d734
46d9
7b82
6689
dedc
f18b
1e19
840d
1412
d5d6
dcc3
2f8c
cf38
65e2
b1e8
bca8
c523
5264
08c2
4f93
0fd1
136b
255f
d4b8
667c
c24a
3253
b4d2
60bc
9fcd
8a98
fbc3
3fdb
6c80
c9ce
7dd4
24ba
d052
b626
a5ae
2a2a
aa39
489b
2e5a
9ffd
9f06
5c03
df3e
bb30
5a02
0f3a
6b16
f9c3
e32b
f882
5bd6
1d03
aeba
e9f6
7a08
a7a7
3199
72db
03f4
b87a
bba3
8f33
6715
dd6a
9794
70d5
4b1b
aa3f
531f
ede4
c717
7fef
eb9b
eb54
1935
747b
d0a8
ca63
e13c
1ac0
366f
9fc5
b351
08b5
a4ff
fff2
b8c0
9d48
5738
4596
f442
738b
44dc
80f2
fd3d
1781
dbb1
bac5
923e
d129
90cb
c735
a455
4be0
406e
84c3
10ad
c1c0
d329
d900
86c1
adff
d055
c266
fc22
c4f0
cc92
5d8b
56f3
6901
8264
3824
892b
1b18
b7b3
9c69
4649
9f40
6c23
0c97
9de8
15cb
06a2
5792
640d
5396
64cd
97da
614e
5e3d
9fb9
0b1f
3464
bab0
ff18
6687
e59b
323e
032d
40d4
c917
f905
963a
ef40
b638
c6e6
d469
0e6c
8e98
0a83
4f63
fbab
bb9d
34c0
da89
cfcd
bffc
24c2
4234
b263
1ff1
76a1
375e
d89b
2b22
1ce4
044d
7fc1
0fdd
39f1
0e5e
74b4
f36e
69c6
ebff
ac67
d8db
a1c1
7bc2
c811
2ca2
acb6
1e11
b975
48c4
98aa
3eb2
f89d
45fd
8e3f
066b
651d
7502
3f16
f700
df31
ae21
cf87
a2ad
adec
c364
f851
af61
63b8
b92c
20f1
7605
aec6
c54c
8875
40f0
e175
8edf
8117
afd3
d642
3465
3d0f
fc20
587c
b9b0
4fe2
8d6e
c1bc
abe1
9ea3
bfa8
b5ae
a924
eb7a
2470
5894
ccad
68f0
a509
bbf9
b325
48a0
97ff
ac30
aa2d
cb64
15ef
a83d
25b8
33cb
801d
53ce
f892
2e6c
9f27
57db
e063
7503
90b6
2265
7767
601b
0002
12b5
0327
647a
8c42
3e78
6c9e
5db7
f52a
9ec7
eab9
43d1
f796
c892
e1fa
ee43
c706
b804
8bc7
6498
7a77
f84b
ade2
b5e6
cc48
9cf6
45fd
0c9f
260c
9586
c7d2
946c
f629
4d92
d779
a0e6
5bc9
84ad
d864
d3df
1a85
48cd
19d2
e7f3
3bd5
9d56
7dc6
5126
6bec
3e60
c263
fb05
9d6c
2fb1
6297
4ace
74c6
c287
8346
bbed
6096
406f
6a2c
3774
7a65
857d
118d
e31c
3798
fa9e
5ee7
1d9c
df35
9a39
0b02
fcf4
c4a5
b7e7
ccdf
2b82
27c8
e8f4
cc9c
0427
bebe
d47b
485b
0c77
abbf
2534
8dc9
9f8e
7092
9965
d093
8f4c
c991
295c
1702
92b8
ba00
92d6
b178
2a03
3f23
15c4
3ac8
480b
20c8
4cf7
44a9
55d3
5aa6
b4d2
725c
ce1a
09fc
4a04
90a4
ea89
e951
a700
55e8
80de
054a
9221
dd63
de0c
6985
56be
0a9b
b5c2
b745
95cc
3022
fae9
1f49
03e0
0002
11d1
03a3
be6a
d46c
b616
a687
1489
9af1
04ec
98ed
a15a
4754
1d7c
a2d5
7a7c
68ab
3e4b
2cbe
21c1
59cf
dc94
ae51
8900
170e
dfe0
701f
bf63
a21d
acaa
1a5d
a15f
f5c4
6855
704a
2289
3019
f54b
fcaf
53f6
67a1
ef90
c7a1
ac23
61d0
4501
565c
f173
e532
4f00
3ab4
6741
d299
6d38
5a04
8340
2425
a7f2
f07c
e6c5
2e62
de28
c884
6699
5678
5bb8
49c7
2b15
557e
a60b
5723
162f
775f
f196
f830
479a
5185
2d51
ebb4
758a
4c18
fdb2
4ae3
8cec
7ec2
857c
8013
287a
c926
5373
8b2e
0f29
da5f
1537
e6b8
407d
666d
dec3
5da0
1ffb
097e
0440
3e93
4808
ce64
9910
6a4c
2d8b
e0b7
2ce5
59f3
973b
235c
53ad
cf20
0d0a
ab26
0576
4d47
3701
28e5
0520
881c
bdf8
86b8
9bf7
b74c
3cdd
568f
e094
317a
df43
d004
be49
8f65
b939
37ad
3633
a7cb
8c04
75e9
a6cf
8374
f543
f434
ae5b
020f
3d3e
2b8f
cce5
03b9
50fa
7504
e059
ff6d
c917
c5f5
2279
2f6a
5061
e408
5615
e5e9
9fe6
9895
78e6
1815
0138
6461
a170
fcb1
c8ee
a032
590a
4555
21e2
d3cf
4308
286b
a87e
c337
0304
a305
ecae
8d38
b5ff
26d0
9eb4
ad1c
aff6
0a91
374d
ac57
d8fd
78ea
8857
63d2
1e8b
d40c
450b
69c8
0518
741b
9469
37b8
1a4a
497f
0b12
bcec
2d00
bc48
6bb4
582d
de71
3c11
2e85
2975
b452
f4ba
5ebb
462b
5b3b
fe9a
acba
dad3
33b1
5f34
4d17
9c2a
e3bf
3a10
1fbe
0e72
f275
1d61
1a37
7b3f
a206
069d
9f5c
54d8
d7f7
d465
2509
a80a
3fb4
14d8
f91f
3338
1ebe
f1a3
d822
9e90
f6ae
fef3
db0a
7c81
f3c5
cf60
43a6
64a0
03d9
ee5a
a8e5
57bc
77a6
f68c
8fc2
251c
6a1a
4b0e
5d89
0b4f
574a
fc71
dae0
7271
d29f
dfab
53d6
5b42
b0a0
fe36
a300
5800
e01f
59f6
0ae6
34f6
7e63
8351
d269
916b
e793
ac0c
e9c3
de03
21e2
02df
3e77
3c4c
1007
4a39
643f
1fd8
0d8a
3f49
dd5c
c4a7
e005
0f46
e4dc
c4b8
161c
5a0a
b303
1e87
6626
cc52
3578
89f2
8f4c
c165
6033
c8af
6a7a
a3de
7d42
3798
5067
6a5a
fa2c
e8d5
629a
516f
3a7d
1e5e
2eed
4b30
ddb9
c08e
bddf
3e85
c449
fe39
dde3
1cf0
7168
4a14
882a
f7fd
e519
3cef
a999
06f3
03e1
9257
007a
68ff
7ac7
d716
4026
2c57
1314
cf9b
0e13
8c03
9d0f
7615
4c2c
164e
0536
e477
f40f
1642
b132
32eb
0545
59ae
8e16
fb02
5b46
44f7
faf8
bf87
1231
3553
e8d1
b96a
a0f4
cba3
721e
d69f
a0e6
3bfb
7170
97f5
f1f9
457d
ca81
99f3
4847
213b
74fc
221a
6091
4918
d678
3ecc
9fad
389f
316b
896a
dfdb
f60b
4865
7dae
a5aa
d52d
67b4
de39
58f9
5f6b
7e24
87a1
9d3f
943c
eb31
836e
fd4b
40dc
8a12
4be5
6569
75fd
650d
a605
0562
05aa
3c41
eb47
ea5c
592b
bf0c
f262
3d13
9c23
46c2
dab0
cf39
d417
f99c
bc77
a639
bbcc
ec73
9dd9
b228
06a1
edb9
5946
8fcf
e462
0dda
b019
42e1
d5ac
bba3
52aa
49cd
a31a
2e32
dd1e
703b
479c
9af4
8db2
d06e
03c3
2c66
72f3
da79
fef8
831c
34e8
6cd5
c155
f50e
8f7b
e37f
b59c
709c
367b
a5f8
2ba1
51d6
e46a
3d7c
dc1b
f47d
1082
4475
f04e
fdf0
d8f7
c48d
736c
7b4e
7434
ee3b
99c4
d02c
875d
3e17
cf64
c76c
aef9
1026
69e3
28e8
045f
84af
2d9d
5478
74ca
3404
141e
f784
7424
8ebf
0bac
8bb5
023f
d9db
b8c0
6032
0580
ad9b
a1b5
170b
0f66
b07f
d4f6
e9de
fc56
0a20
eb21
de1c
80d3
c409
4d7a
0fbf
e0fa
bfdc
c8ea
d152
42e0
ba8e
ad5f
42be
060a
bda3
6e7e
1de2
859b
9967
726b
3739
8f98
50ca
0730
a7af
199d
2364
4427
80d4
c2e0
0b18
27e9
d353
bb5f
802f
3126
70a2
80df
edd7
2576
d89f
ba17
560b
a507
c7bf
1a4f
ff5b
1348
dc03
977f
393d
0556
b6b1
3295
b7b2
9ed4
8531
1a6c
9593
7426
ae87
9861
d6ba
2d1e
cd60
8d3a
b163
33a1
824d
2893
fd26
3764
28b9
03f5
afa6
efeb
1336
20bc
e493
0175
a2de
630a
a96b
2115
402c
f2fb
515c
e734
afe6
f3ef
c0f7
a959
5854
de4f
0c59
5732
385f
7762
25a0
b8ce
c397
1b6d
2f75
9d4d
e843
e160
743d
396f
8579
e842
babe
8556
cef2
1881
5c8b
95d7
306a
6670
8247
9fe1
4abe
6328
b455
704b
7c6d
b8a8
1a92
d55a
3401
1319
3abb
4e94
fdf4
f482
815d
a5d2
fb82
823e
7719
87b9
79fb
34f6
255b
6db9
5faf
a46c
b122
ae96
d84d
022d
c6dd
4248
113d
fe43
ba66
6734
e40b
8aec
c96d
461f
478a
f5cc
ebc0
5e6b
5b6b
a2ad
9e33
368b
3847
37d9
9677
f44e
38da
b386
34fb
08eb
5fef
ab2b
b322
96c8
92f6
69c1
6658
526a
def1
9d96
3866
4ac6
d5c9
5c03
5826
c706
e8af
c9a4
4292
f519
49c8
07b5
a0d3
0eee
462f
19b9
bf98
680c
99c1
cdac
e3fa
54de
8504
9b2d
27dd
9558
0001
10f0
03e0
37c1
008b
99ec
5134
32eb
9a90
3a96
fe5e
c77f
9ee4
489b
8ada
2560
9cbd
8fbf
5d70
e4c1
586b
0468
a9a5
3221
78b2
63b6
fc99
4405
b98d
4c0a
19c1
f4d6
82cc
3f12
73eb
c4ed
53de
3d2b
1a7f
5357
7c60
ff66
40df
18e0
2c7a
ec3b
6428
e806
5f45
c206
3944
5f08
49b3
b3f3
aa7c
689a
0b85
23ce
59e3
b579
be17
d15b
83b0
5279
4dd7
0fc1
712d
74e7
e2ea
4f84
8e50
2d31
b35a
1bbe
0626
a60a
fc8a
2269
c04a
4265
2f08
85ac
87ef
b01f
ee6b
3adb
9d5d
541e
395e
950d
9cd8
e15d
4df1
0fdb
8c33
36f8
5391
2230
db50
ec53
d711
5bd6
10ea
0039
6b56
6eaa
85e5
cf45
9043
c0d0
868c
1810
5a19
0ba7
1617
9c08
f7d3
2b0f
4b73
425d
2234
aad4
bca4
83d4
a9e8
8e8f
c8e3
c765
3a54
931a
6cb8
daea
9557
ac59
79a2
bed9
f442
4ff5
c86b
1a99
5b08
242a
4339
47aa
2453
04b8
1049
03c5
d368
b494
22dc
b3bf
478b
6925
9eec
937a
4efa
2e73
aa34
3475
9b0c
5caa
80a4
66ea
5706
10b3
e0d2
c4a0
f0e9
6b19
ce56
f35a
92dc
0529
ba83
49a2
9981
4ed5
1554
7cd8
a814
24d7
1518
64e8
b38c
a5de
fa26
5c51
7e8d
8c96
7105
da19
8314
996d
6259
8b55
8fcf
df3e
811c
aeca
800a
5180
1912
ed89
ae30
6057
8d51
caf4
67af
80c6
19b7
d7fa
b82b
d823
82ed
603e
da27
702c
c25a
a36b
f858
1298
7b97
d7a4
3753
2310
fd47
2867
515d
699a
0e90
9d9f
8789
abe3
2dba
073c
6a31
7a26
1cb6
f91d
3273
a55b
ae3d
b91f
8976
e5d5
4c97
aa0b
41d9
713f
ce97
2087
22ae
e838
bd32
bc23
7104
5445
75e5
cf73
0c95
7e3c
b4fc
65fd
d02d
e539
c0da
383b
4622
baa7
7269
4d6f
6136
cb37
5c5c
5fce
bea0
79cb
3a3d
49e0
fb49
8319
f06a
32c4
1dd8
b845
3c23
630f
906f
1812
65a2
6334
6919
8ba3
16ed
1018
5202
bb39
bcd5
1d77
2029
f39a
e230
854e
f7cb
89e5
31cc
09b8
d68b
52e2
d3e0
a7d3
dcd7
2378
dd96
def6
e923
cab6
1105
9037
772f
832d
32e1
348b
5d00
0af3
36c7
3035
497c
7a32
c939
bd6a
30a6
7a17
8536
cdf3
2fc7
3ad3
1c6b
b0ac
7a19
f8bb
cf25
077a
52ab
2b77
4e12
dca9
6ce8
4e9d
ffeb
d3b0
53a2
4830
df5b
25ac
665d
00ab
6f80
0aaa
8069
48d5
2cbf
9d9f
cad5
645d
49f9
f7ec
fd0f
c270
f679
5b8f
d518
510c
7ed3
3efd
335b
77cb
aa23
23bb
9d88
81f7
dabb
2585
37b2
e618
8631
154e
3e69
ab19
495b
5d35
cd1b
a462
90c7
f970
a81f
2e8b
363b
9659
b747
0a7e
a5ea
ef6e
3fcd
ad77
7ee2
e11c
70f7
1fe5
443d
9039
685a
a5fb
f896
274d
9c13
c0d9
3473
54de
cdb7
d5f9
3149
2504
69d9
8c4b
a3ad
93fd
f3e1
f71b
a8d6
d6c3
57d2
75d4
7fa0
accf
891c
0d4d
baf4
d9b9
5355
6d43
34c5
5639
35f3
6acd
82c1
8639
75e4
039e
4b73
9355
e5f3
2f76
ee5c
c722
6f1d
160a
9302
1247
76a4
347b
c2f1
5896
f9fb
072e
ea90
92c2
9f18
d84c
dfa4
b57e
0aa0
05c2
08b9
42d3
12f0
908f
5713
cdec
7045
364c
1942
1d48
fa08
f39c
83e5
359f
f3d9
34b6
3ab5
46e0
6b32
f434
816a
b862
bbc1
c7de
b008
75bb
f8c7
fd2b
4869
d2fd
8ead
4594
c25e
8f0c
22f7
5250
1761
2f2c
01fb
febe
2a8e
fffe
0002
15f0
00d5
12d1
03a3
658a
598b
ffb0
f5b9
05ff
9620
67c2
a847
2db1
0ca9
9cdd
00f4
4f85
8dc2
2a17
6fe0
0579
3119
8ca4
2eaf
2112
9999
ae2c
35de
0ecc
ab06
62b8
5536
1986
42fb
20a2
66ce
7a4e
0eae
553d
a54a
bbf6
10a1
692b
89b8
959e
74c5
602f
d8ed
1bcb
8695
f303
ca02
4030
609c
e752
bf31
faee
2445
2f0d
6622
3ce0
3d9b
2f63
5aac
8808
57b3
17dc
8be8
8382
21b6
d881
870f
59f4
c71a
6a99
4dcc
852f
2452
99d3
82bc
6ad2
57d8
20ff
a302
e460
7a7e
1cf9
3b40
d3ce
cc60
426e
f843
c909
2fc3
0efb
a4e7
aa7e
d5c9
101a
ab85
82dc
d7c5
3466
c0a3
8b51
7f41
3a46
844b
02d4
7d12
9d18
cb72
45db
7092
c01c
c642
59c9
abba
7ea9
976f
d589
aca9
20ac
aa5c
cbcb
94d2
961e
4f22
300c
76e1
3d65
21a5
b697
6caf
0463
430e
835f
8ca0
e4dc
0cee
e14b
b6c8
471e
22cd
64a1
9b9f
acbd
88a1
6fda
d78f
bd09
6437
5e37
3f58
2fa6
c909
c9eb
2484
91c1
ee94
a42b
1a6c
ff1d
a402
d17d
a094
5b43
bc10
2d6d
3363
b62e
9ff3
640f
4ab2
1da2
bcf6
b759
bfa9
0a2c
8d02
cc63
9373
93f0
97cf
be03
39ee
94ff
eb4a
209b
90c2
5046
383b
1a43
92cd
ad87
f2c3
d56c
7a23
4ba2
914d
a0f2
5afb
746b
a8a9
5567
8085
80e2
7ac6
6c62
932b
f0c4
e518
742a
3659
7ef0
11bd
8181
27e5
880c
ae74
d101
9408
2a1f
41de
5b5d
b071
0c7e
8c80
5991
67b0
536c
bb13
6891
ccd5
c6e8
0217
3895
d36a
21b7
63f4
b495
b6c3
b672
afce
9ecc
513f
1530
9238
8e85
747a
ecc8
0812
0488
d4ed
94c5
6253
5f34
bfa2
9503
3761
39be
aedd
815c
d605
9a5f
37fb
e1a2
1bd8
f11e
37bd
e525
3bb7
8601
8ee1
6033
72ec
347f
0e4e
6c22
a84f
2d83
45aa
e7d1
170b
4a66
d696
cd45
4a60
b1df
f6c9
153b
851c
36b8
96dc
81cf
e5ea
1df5
23c7
c084
8a64
474c
11b2
8e94
5612
73e8
7ef9
6bf3
6cab
9403
e54d
c481
9f7d
e4e2
691f
2bbe
fce6
6423
4bbb
4b2e
1e1c
38fd
c8d5
a2a8
4eed
0af4
a435
0f80
6ce3
3c0b
fbc9
a810
3db8
5bec
45bf
656d
6de8
7a2a
db2f
96cb
ec68
d3b7
a4b1
eb8e
745a
5e11
bd4c
de8e
7814
7855
e5fc
9ab4
2f48
6fbc
2eff
7360
0002
03f9
01e1
93fc
10f7
6474
9b2b
29b1
272e
87f4
acb4
f210
a3ed
0b80
b737
fedf
7dbf
7e39
abb3
b0d5
e823
dad5
c5b1
a821
cc50
5067
d117
74b4
9605
b3e5
53e0
5057
0ce6
a4c3
aea0
767c
1d03
903f
dca8
3bc0
79b7
218c
56f9
64b3
e57a
1c87
4edb
6cfc
892c
da08
b2cb
ab66
3e69
a72b
646d
a7b8
024c
7d49
d9f4
f1f1
a4a5
0260
9ad2
77af
aa05
9a36
0dd9
233c
e47d
2885
39ac
ad45
38f4
8f7b
d9f2
4dd6
c185
68a9
92d5
697c
1b05
e5c5
03f2
52c9
ed6c
6746
1cc5
e07c
18ca
a2dc
481c
d1b6
d123
1f65
db83
d126
7f47
e94d
e682
98f5
4228
6ddb
3ddc
4bc2
6c1d
b2d4
46ca
fa76
1cb5
0327
27d9
515a
ccae
f82d
8bd0
1dd0
c3a8
f8a7
685c
ab47
de5f
cf3e
6e1a
898c
dbdc
ac12
0e5c
825a
d0ef
8acb
e672
fc0f
6655
5b4b
ea61
0092
1c8d
0d2a
c711
2138
d8a7
9c48
5487
616a
edb9
cf57
cd08
cd9a
5e3b
96f7
8fcc
cedd
7eb3
5526
1c9c
6b69
3670
5483
e6cb
d15b
3592
6ecd
c837
3521
36a7
7d8a
326b
2995
fc78
a62b
e349
0a25
105e
f885
453a
862d
efaa
9567
1ace
e5d1
93b2
dfb7
241f
1bb5
b9fb
5249
b771
95d5
f862
3986
c5b2
dd06
2a0f
2d9e
269d
4465
06af
5965
a0e7
92fa
a7fc
dc09
5add
e921
758f
75d3
2ce0
7ecd
ef89
cb6e
4c03
21bc
b3b4
5fa2
aefd
c0c0
91db
aa38
e360
d588
9f37
211c
6f69
20bf
d1a3
1556
05b6
a4b3
5586
f99d
52f3
c0d6
0c8f
aad4
c3b6
843c
517a
35f6
4495
380d
afe1
e84d
7902
0000
0002
00d1
03a3
5824
fb90
55af
2953
48ef
a5ca
8015
cb37
8267
00a9
385f
9896
0b79
15e8
fd70
d20f
371e
f373
df36
9cad
ff46
6ab4
8dad
8008
f2b2
378e
a14f
d3b1
2503
ce3d
5588
946b
c48e
cdca
abb5
a98e
026a
30a4
6bb9
5a61
a1df
94ad
fa14
00cc
6792
0b57
1664
2f44
c1cd
5d2b
f6f0
fc98
bffc
e91d
f86a
3c7d
2a82
cd05
27a5
8ff3
a889
f440
3961
c05a
b699
ad69
06d9
0a38
2399
3e81
e919
4508
8b45
f5b8
fac2
f58b
9aec
9f73
a3f9
f8f8
b6f5
7781
2322
e02f
72b8
c6a9
d44f
82ee
d486
8de7
a753
b8b7
7f22
a801
bf64
a263
3800
d6b1
efeb
1d6a
81b2
ad3d
b495
2300
eced
1d74
396a
bb93
1222
e785
0d1d
33d5
d364
4f96
815d
79ad
cac8
7a44
3b70
13b4
e6de
30c6
5431
5b50
a68d
9d32
066e
57cc
af2e
eba4
e12c
df11
04a6
9f4e
98ba
dec0
056d
66b7
0bce
efac
8949
2367
c938
b8da
109c
94d4
6dc6
fd93
0425
2ad7
6c0f
f1cc
a343
148d
e645
067c
900c
d2ef
919b
365f
35a7
84ca
414a
83cd
526e
608e
89a2
f3e7
d23e
0e6b
28c5
18a5
0f2d
2daa
278b
b33d
06af
d827
7a66
d9a3
32ee
9eef
5348
0651
486e
9e86
3409
0939
fb59
c90e
0e28
59b6
dd48
7e85
612c
c1e7
0fd3
1639
69c4
e644
fd50
aecb
b195
1c02
19d5
e4b1
3905
1788
04f9
6726
d823
c5b0
cedc
c90f
c360
9c38
6651
7d00
02c5
15ae
29ef
7a4d
28e2
7d8b
7171
803d
bee1
de4a
f9ef
7d6f
50fb
0755
47e1
0874
8ca9
818f
3c6b
3c59
04c3
e078
9a9a
944c
b877
b954
1f93
9d1e
1937
8b37
f443
6de8
bf45
704e
d79a
d6b8
0cf3
054d
fb78
1778
608c
32a5
2000
7965
7b2a
9420
9824
e91a
338d
9087
2b53
373f
041c
0c6e
1cc6
9dbd
614d
9b6b
2b9f
2b57
bea6
ce51
c047
5747
c339
9bc3
8727
fb7a
1f47
20ce
f559
2890
deca
a949
ceea
e6b6
b20c
01b5
ad66
8783
c270
131a
1cee
ae85
68ba
d9e3
4ed7
84a9
6720
b09e
ac8c
6801
9584
9cef
004d
dfee
a93a
c93c
e91a
fbe8
2e4f
613d
b09e
74e2
d5c2
49aa
4b5e
6f31
8646
f1e2
4881
2e41
657f
d599
ffaf
be8a
66ce
b935
eef9
c216
c27d
f333
2ed3
93d0
008c
0fdc
95dc
7d3b
19fe
4b1f
5936
e1f4
5cba
0971
03e9
38a0
a939
f971
8a19
bf63
2148
50df
4d4c
6872
8770
baea
59f9
df1c
0e25
727b
4cee
6716
f3fc
42cb
850d
b9e5
4d63
0039
65d4
7eb8
6850
a931
3c09
5bf2
cc98
894d
af51
d026
5a8d
1be0
3adf
abd5
0dbf
33ff
9f98
e1c4
5ee2
a6d6
3432
a53a
88fb
1c18
d9d6
b6d0
2e84
8752
9cf7
9be6
a8e3
f7fb
3e04
8b55
4d55
6a78
f79b
9801
5662
1c4e
7346
cb92
d862
3659
6712
6f8e
81ce
371d
1f53
5565
181b
659f
eb3e
4990
4617
9119
fe82
7e9d
7b44
979f
8491
943d
d1e7
79a7
dd95
461f
c02c
8a7d
b52c
fd4a
bce7
797d
e0c7
6d58
3d60
7e27
2b11
81db
47ff
7152
6f5f
5679
bd5b
9466
79ee
5bf7
ee31
df3f
46ce
b247
4147
770b
9f94
903b
3778
ed8d
c2df
5db9
d9ad
0620
ee60
ed93
faaa
c7b6
4f0b
bbe1
84b6
7b07
2a7f
5f4d
b1b4
8ada
17b1
1d9a
f17c
38a5
a726
8e24
4b0a
48d8
0c45
09de
67da
b47b
d558
090a
5eee
e440
e4f1
f2f6
0a62
7201
7eaf
5cca
2471
d2ee
cd3d
23d9
fffe
0002
13d1
03a3
8eb6
6081
7d0b
8c8a
2c5a
e19b
f87e
1647
1454
5ea7
62f3
5727
82ec
ddea
b753
5e02
aac7
8459
3d12
a7f0
0fc6
fecc
3463
365d
b906
0cd0
2cf7
8ab3
7b1b
e657
5c02
51bd
a038
09be
c839
ed08
a5a3
5250
9eda
d747
8770
6a6e
6cae
4946
9f9d
7d4c
4991
afa5
955a
6380
976a
8199
f0a2
0fd9
46cf
469b
6da5
4460
6003
fda7
3763
fe17
bd1c
c5b7
f4ae
1174
70e6
63bc
4344
aaa2
7277
5490
df71
51fe
75e6
7a9a
c14e
d95a
ab1f
34f5
8c33
2678
5fb3
0a47
3629
027b
86a3
abbd
c42e
4ca7
80ea
8d3d
29b7
dd2a
0969
bf0f
52f4
a463
9880
4a57
2856
0822
b991
77a7
c801
7e91
f0af
fb70
5ff2
ac0f
4aaa
9583
b806
a461
60d1
9674
0797
91ff
c54d
ea3e
b93e
d68b
19c1
33cc
5eb6
58ff
053e
a9a6
8074
a5bd
09dc
0f92
cdd2
b6a2
bd02
1a46
fe31
edef
cc22
899e
fdcb
35bb
27c2
78ef
6217
9a37
215c
f524
bc55
70d6
8a91
131e
87b2
dfb4
eb1d
66e3
f344
6146
7700
42dd
4547
0037
6c6a
5c00
6b80
53f4
7672
80c9
3920
70c3
1931
86d8
2770
bef0
947c
50ac
fe0b
6fc3
f76a
cb47
c2d0
101d
a9e7
8c8d
61d6
b1aa
48d8
aaef
1313
0c9c
814c
3929
319b
c22f
522c
806a
3eca
f852
990a
604f
32f5
3cc8
223f
7d77
7777
1e3c
2812
6b35
3eae
880a
31b4
d87e
9764
53d9
c7e1
3fe9
7e43
7626
d36e
4aeb
ee6d
7aab
faf8
80a9
39e2
70af
a741
5f74
7f39
6219
2c76
96dd
435f
8c85
3f95
0ba6
c850
fecc
8c58
8ea4
6e34
ca0e
79f0
ce92
da2d
f672
c702
1262
2305
3635
77e9
2cd0
4f67
6184
7114
562f
fa90
d4fe
afe4
707c
7366
ab59
3452
ab83
0337
2609
d6a2
8e39
2aad
0d6f
fdf2
c6f4
f460
c163
f993
5345
d6ec
ad90
8dac
ecce
2647
c55b
7351
d281
2fff
60cd
cc52
0b00
8ceb
b34e
5d66
8371
9237
af1e
c8b2
3fee
cc73
1884
b9ef
0742
491f
425b
5071
b1b6
82dc
9ef2
52bc
1536
8cbe
64af
5ac3
77f2
1de6
0ccf
f33e
0eb2
67ed
b704
bed0
da73
34e5
4bfe
4c4a
e152
f66c
2575
2a49
6870
4198
f51c
a07c
7055
feb6
c35c
ccab
4ef8
4062
63aa
7eeb
fdec
0219
33ea
6da7
421e
cc7c
92ab
da93
e7d7
81f4
cb04
7d26
0cb5
0327
b84b
042f
cfeb
199a
c6eb
f41f
5c5e
cbaa
0110
8fdb
68a1
facd
1c63
0dec
b5d9
c2c8
1dbb
5166
bbfa
f5db
4e5d
2773
f0c6
a90f
d721
1fc5
d532
23bf
bcbb
c6ca
c6cf
5026
667a
d3c0
b9db
96b7
309c
11a6
895f
d353
328b
346f
a12f
84d6
2a5b
c010
5d5a
e04e
4f99
3010
e1a5
5916
fda3
ac2a
d753
750e
c4d0
1c2f
b990
da4c
e6d9
c617
df58
5cdd
4ca3
9665
008e
ebdd
95e7
a21e
708e
f983
42d4
0daa
628e
8467
f047
4a98
0bbf
2307
f683
6ca1
0bef
cf4f
3c70
6096
91e5
a8a4
be1a
8dc9
1395
993d
bdc0
8e44
6080
49a2
6054
f6cd
c5ea
9d2f
0de8
4d54
22ed
9e3f
d164
eaf4
af37
1735
1843
a1a7
8c13
ce41
de33
836d
b3b9
a1ff
21ae
1937
9a36
518a
a156
1c46
fe83
b422
3ebe
4be1
a275
0b6e
b56f
011e
f4ee
fc44
8398
0001
12f0
03e0
0697
cb4a
caf9
5aa9
9e98
99dc
0615
4996
003f
6ee2
5871
9d60
dc52
cefc
04b3
5550
fa5c
18c2
b578
9530
1fc4
54e0
7f79
f4c4
9536
6e44
5c1e
e911
1c7f
42d3
c237
4316
31f2
438b
31bb
e1c3
a253
f27c
2dbd
593c
61dd
09bb
232e
6032
f65d
6130
d2f9
ca23
e08d
b6a4
13f5
2091
2572
4af1
3ce5
8c82
0591
2330
ff78
721c
cbf7
dc53
2a87
32d5
63b0
2698
d3b1
0e81
e7d1
a0d6
7682
b14d
170c
17f4
fc69
2e46
7f92
1fdb
27d9
b345
9c40
6b69
d647
f49b
e10d
24bc
8a50
d795
05d6
2da4
1914
ac0d
f99c
3d58
e746
3c6d
f812
3533
71fb
dee4
df85
4d46
cfdd
c2c5
4d91
23c8
068a
8b2b
b26b
9564
611b
a125
2778
3cea
8fa6
e4fc
b4d1
aa6f
e661
c4d8
deae
1837
4fb4
3f16
e70c
5555
5574
5f18
bb08
5f3b
10e6
5184
75df
dc0b
52cb
35c2
cb67
97cb
eece
7da1
d44b
edee
5534
cefe
029b
78b9
a9cc
a72c
3b6d
c70e
267a
8c89
9331
7cf5
6372
e56d
c994
7f92
f696
79c3
e759
8e9e
a455
13d9
0713
0918
cb6b
abb1
49a7
a05e
eb8a
e105
e2d8
0846
2e0d
ae66
26b2
e9cb
cdee
ecf3
8e6e
9694
001f
989f
5304
f5b8
dab7
7043
4944
0eb9
a468
6afb
6b42
5fb0
b2a2
9efc
dbd6
e59b
54a9
25fb
7de6
c88f
1846
4f82
51cf
429a
5d97
55aa
fc92
9f1d
b648
84eb
2a30
cab8
f30f
3fb2
7faa
15de
4907
75d7
08f0
f7d8
2691
a4b0
a4ec
e596
dfc9
df7a
645a
e3bb
ee15
1f78
4a83
5344
1db0
4f66
d624
0566
3bf2
42b4
4792
2a7f
bd4f
1877
6f23
6d25
24ef
167b
757d
34b7
816c
816f
a824
14a4
c5e2
855c
0ca8
2dd0
8c07
eb80
edc1
e188
11d0
b76a
c4d7
2f31
84c7
fe85
f7c4
08e3
b854
aaef
699e
b160
be19
6992
5fbf
49a8
e043
64a7
5a4b
ffc2
3b7f
c1e4
603f
6916
3911
bcb1
9855
b983
18be
5ccb
4fa7
379f
f42a
2abd
1081
dd32
1f64
251e
a25a
7f90
818b
c945
5041
f872
023e
c1c9
ab12
4649
1d27
650e
0f01
4ef1
b3b9
e773
7c7f
5ea9
774b
fb89
c10d
6a6e
d4cb
c4bc
9f39
0d60
8964
9a05
891a
2995
40e7
2d52
d748
dfa9
533a
f922
acc9
f20a
6ebd
56ea
f3cd
4c2e
4e2d
9a27
96e5
9d1f
c849
e647
f5de
7a90
f33f
a350
8808
2286
054b
66f6
c9ab
586a
f304
4173
3027
5de5
250f
0406
5b3a
b402
78f4
ce6f
5a34
6d2b
33ea
07e4
6b82
9710
e97c
54c6
8eca
6711
c74c
1505
ad14
d474
bc63
ca4e
422f
c641
a1e2
073c
1363
ecf2
a19c
e94c
87c4
3aec
bf6b
7334
5807
546b
e4b6
d916
bfe1
b59d
7917
f63f
1b27
0208
952e
c52f
944a
a516
4d04
dfaa
1c00
6ca1
b9c7
a162
a040
0a5a
4db9
f741
ea3f
8bc5
0735
87b3
73e2
ef84
5c77
509a
15b3
ccd0
a0f3
cbf2
a963
618f
2300
7ad1
dabc
5b30
452e
fdec
6f4f
ce3c
d579
92cd
784b
4305
272a
0253
80ed
effc
0166
06f9
47c1
5afd
dde3
304c
cfd7
4a45
0c9f
34d8
6968
8344
b8ee
53da
1c90
5354
2a78
3814
023d
e98f
6671
101f
d834
30cd
e697
d935
ac79
9a3f
2965
6566
bfeb
e045
b598
411e
bdd3
e85f
229c
9675
8b11
56d2
8585
8819
db16
5f36
440e
de05
7a76
8754
a31b
e69c
3051
e586
7faf
a777
d1ac
ac29
64ec
f8f4
c73e
1a3d
82ea
e786
0000
0002
0171
03e9
35e2
1469
69ad
6436
3ae2
03d9
1663
647f
fdf8
ed7c
da03
2306
e7dd
da3b
0610
d8da
a318
565c
69a0
db48
0a5a
7186
bb2d
e8f8
8920
1f82
75d6
8aa9
9f31
28ca
289e
9959
2c1c
a4fe
fb1d
b0f9
3691
cba5
72c2
ae8a
2a4f
048c
0e36
bde7
9bb0
b73b
24ba
cf3a
5744
3500
9b15
dc68
565f
b62b
3ef0
b6e4
c907
8c6b
268d
638d
2b80
643b
f158
b75b
5be9
fb57
a25d
cf80
2d57
3874
6991
8bb3
a057
028c
0425
65a4
9067
e1e4
b29b
69dd
9c2d
78cf
85ab
0dbf
1848
bd90
8588
1a03
d067
ad4c
8d76
7c7b
d2e9
e3ab
afc7
3849
33e4
64d9
b960
577c
db6f
6016
d470
0c5b
06a8
f903
35fe
e8a3
72c6
f9e0
6188
c1e4
9d03
c75e
62b8
40d7
5747
1cf2
97ae
5451
88e8
89c9
3eca
dae3
3aae
55f7
075b
260b
9a51
0262
afe9
550b
15cb
9d79
68f0
3988
f168
7833
abb0
778e
37bb
a9d1
483f
a9c3
0b94
cd91
b3b7
e54e
e03f
4d5f
66b4
1e01
b83a
5db9
cac5
a764
7f59
7c7c
7eb2
b4e3
4bee
15f9
01e1
69c6
ee84
e30a
ac55
48f0
c4a7
160c
e6a9
d5b8
99e4
9198
2f64
de87
a063
0484
ea70
d6b3
0ac6
750f
f071
0208
127c
b1c6
5c0d
438a
ae1d
75b4
6c70
42f8
9955
d236
ba95
9138
6b42
5643
6eaa
246a
f321
e15a
a7c6
94cd
465e
5912
d83e
fddb
c99a
abeb
3fcd
0c5c
de7c
a5a3
397e
b2ed
ade3
33af
d215
0878
9f48
046b
5d39
018d
12b5
3cae
9d9d
c75c
d731
a492
806a
e508
11cb
4aa6
8067
314c
3799
38c1
f926
a2bb
5b86
45db
7075
15a2
9d10
15aa
c57f
09de
10dd
918f
d4d7
f69c
d3ae
3afe
d346
ca45
67cc
4df7
8773
212a
e055
d0ca
e5f5
6a73
9ed9
9d30
73f1
b841
fffd
0001
10f3
03e1
b9d1
9d2a
2124
7306
525d
ed49
7bf8
d077
acb3
771f
1e62
af3f
1def
c1ea
4f47
41ca
8f32
4646
66da
7ddf
0697
3f64
e273
ba09
a899
6ee9
02a5
ca40
720f
6b9d
5081
940e
6897
e61d
259d
2cfc
d9a5
1179
3a6e
cab3
8ee7
bd10
19bb
feca
4687
39c3
ff63
3101
2099
1959
9c2c
93ac
16c7
b390
4b92
20f5
a5bf
5fe2
b0a0
5cbc
e97a
ce11
3faf
eeb5
38d2
4055
47ba
a3cf
8268
793b
57f7
e541
9f47
4769
477a
fce7
69b5
bc2c
162d
f702
0246
69b4
3e82
48b7
72c6
9566
78e0
fbc0
d413
2510
504d
f51c
b14e
005e
f2bd
533b
f68b
30ce
79de
e6c4
b715
4199
a1c6
510d
ebcc
190f
adaf
8912
7ae0
c04f
ad9b
0fbf
de22
b534
7322
02d3
ea20
e986
630f
b628
0c81
94cf
4e84
121a
2767
fc80
46c7
8da1
272e
44ed
9adc
3798
bb77
a7b0
b57d
e253
5470
5436
3dad
360f
229c
6206
7353
82ed
a912
b114
24c3
c4d4
3c0e
adc6
cec0
a280
52d2
55d4
94b6
7d99
6d69
640d
5145
20ff
7fbe
88c0
7b87
8a2f
eaee
0f96
5883
a652
52a6
5d55
5ba0
b721
deed
2037
4bee
1914
e2be
28a1
e4c6
15eb
40a5
5720
86da
fa9b
6ca6
ce39
5dff
457e
b8a0
ff76
ee09
80c1
8696
a3dc
9cef
5f08
7455
e311
ab65
4c54
30b0
9185
64b7
8332
715b
d959
6138
fc11
bee4
e928
9421
f44c
d0fd
e84a
e38b
f68d
4860
c5a7
93e3
8831
b550
309d
f8b3
9e1b
49a2
2309
8c7e
6076
ed76
6857
3496
657d
3a65
e9b8
ff8c
68bf
9cf7
b754
9259
a124
4e0b
eae4
5b52
2e46
4504
2a42
91f6
b3bf
2369
c4ca
8c9c
9bef
3570
f13b
1f3e
8347
3625
fafa
a514
1f22
b796
c93c
4096
c951
29b6
c89f
97c9
6629
eed1
a1b0
7528
6cdb
c2ab
be08
147d
d196
79a9
b307
a014
8b8a
4a9b
5f0b
f2b9
e320
f60a
ce93
f169
9619
fc4e
671f
582c
1e52
61ec
1c5b
d9c6
cc8d
aa3a
c857
a4bc
8a0f
76be
1d48
eb1e
578b
b752
84f4
0441
93af
5f9e
a157
479a
1303
e011
6cea
0ac6
9cf3
e884
0587
c8c5
4303
f9e1
dcec
8c98
4a86
c9b0
8068
7f24
e000
eff7
6fc2
1ded
e9ad
1b12
9962
491e
4e8c
895e
df51
6502
69d7
326f
8a20
8e67
1459
1792
b22f
b93d
97a8
ddd6
0089
8c45
4414
a705
90d0
ac0b
b631
dcfb
9e32
6c90
c2dd
dbbd
d48e
3b57
1174
3e07
2938
a336
dc8f
cf1e
a361
6886
96e2
89fd
2048
ef87
bf97
de5e
8d99
25b0
2c34
c57c
1bfb
fc89
8e89
deb9
0659
0405
58e6
6412
f7fd
32da
b11f
a31a
1487
a0d8
c0e8
3789
4168
e136
6ac0
103e
4ac9
b498
0002
0a49
03e0
03f3
03e1
c2bc
7575
0c47
f276
839b
da1a
7a6d
c1bb
b287
cac8
c6ce
d4c0
caa8
c115
d8bf
56d7
a7cf
d3bc
20af
212f
a7b0
19ed
afc7
abd9
d2fb
6bf0
ecd3
8b7a
a239
8de8
58ee
be8a
71bf
b190
a822
16d0
9a4d
aa9a
9f56
1b14
675a
4bdb
7a9a
4839
2f5b
fcca
4aef
c0c9
cbb7
767d
f3c8
d709
91c8
80de
7912
d116
9dd7
3f31
2d99
47df
d609
5462
4a0b
33fa
77fa
a498
395b
d806
8c18
8df5
fab3
f3e4
fe14
725e
d529
60fa
d31a
bb6d
e89c
8f79
7be5
b093
5aab
3a96
1c8d
859e
284c
473c
0f9a
4121
4f89
8c27
62b2
bb17
59bf
b6ab
34a0
c4b7
a51b
b2c9
f8c0
22d5
e839
3a91
e1f2
2c6f
b853
d5f5
191d
2353
f7a2
c037
f885
23c0
f93d
117b
1fb6
b102
76bd
44a9
cb98
e1f9
6c08
b7b1
716c
ee8d
1862
d928
49b3
a9c1
7488
17c0
6b35
a56f
1f69
ee23
806e
ca7a
9c63
fe5e
c244
4ca6
b4c5
8f6b
d28a
e62d
09c4
acce
9d00
0554
3ba8
5b8f
f5f1
6c81
f04b
b4d1
e4f8
70a6
9d7b
96ac
ba89
fb8a
7e58
d76e
4d5b
218a
3b13
4239
f24b
07b5
eae3
37fd
439b
7e97
14df
8d39
180f
9965
b87e
b176
8729
dfc7
72ae
1272
d0b2
e8db
612e
2636
6373
a949
183c
ef4b
0930
bbd4
b40b
8c41
a8dc
94f7
c4bd
196c
bfd6
89eb
7304
ea7c
d280
bf7c
a301
4338
0d3e
a00e
5038
0547
542b
c2a3
3d62
c09c
a8e6
238d
81fa
c504
ad68
5805
9df6
f626
2a56
96da
cc62
655f
5885
ddc7
0d44
8e9e
8024
5299
6860
0041
05fe
e3db
a53e
b9c8
bb17
fcac
28c9
8544
92c2
7fb3
c45b
8a49
0101
fdaa
1b98
5eb9
7b0c
3614
52fe
1948
a9dd
9828
b51d
a97c
8fd8
6d55
0b0d
9d18
d2e9
ddb0
598e
6f25
f900
9122
f0d4
194d
1be7
b223
7bf8
225f
7a15
3b82
4dda
600b
90f3
5573
0519
dc5f
d845
7043
f987
d4de
b2d3
cf04
0335
fdcb
ec54
e5b4
ed9f
9b81
7f1f
233c
d1ba
0105
0b79
a5c2
c380
c6ec
c861
0ff5
6ac0
83e0
68b9
3dea
022f
c32b
2940
9826
6260
6d67
8ba2
6a25
1d6a
5600
271e
4e35
7c3b
2507
4dbb
5b46
c716
2b67
028b
9c2e
77d8
c90c
c778
858f
bcb2
4d6c
8a04
9e5a
8aa8
8c68
b40e
6e23
0f5d
df6f
b782
2ea7
6f08
265c
ec3c
24e2
ec1e
cd15
4e8b
9142
03b2
dc4f
66b5
21ab
d7d5
6893
77c1
5009
2df0
8b4f
3de2
8158
bc10
af74
583b
30ff
328e
19b3
ad39
68ba
5d22
727a
660f
f007
040f
b58e
ea26
72b0
2dab
548c
5670
021a
7e2d
1965
0b3a
171d
b750
8f7f
6e2f
5064
2ab0
4733
976e
835e
e733
cd3f
704e
3a98
1ff5
0002
04f0
03e0
6eb0
8295
3cf6
2851
fc5a
3593
cf0a
89a0
8e4f
8327
ff98
629f
a26c
1608
7a63
98f5
282b
73f8
c276
fe40
37e7
1c57
763f
2910
e25c
5800
e735
fbac
1583
def4
5883
0b65
899d
49a2
1698
1e23
2f61
d8b5
54ed
41e2
0fd0
1564
5971
8e2a
2abc
73cd
a562
9fdd
4b06
ef87
9f93
026c
fb33
d44e
855a
605d
2196
d644
dba1
2b72
35d1
7ab4
97c5
08d5
3845
0987
349b
dcf9
46c3
8865
ec5b
acc0
4c4d
cf0a
aa5d
85d0
3c61
8951
1e9e
937a
959f
e858
5ea8
a33b
f861
ecad
ae0d
f20b
122a
46d3
f665
c8fa
37f6
da16
a9d5
af67
fdeb
1013
50c3
8bc2
c0c1
677f
feae
dd72
d797
de0d
1d82
5e01
bf92
06bc
2db5
ba2f
79a6
7818
9b8c
fbe0
9cd8
ce77
c193
3605
92f2
7cf6
cfa0
013d
cbf4
f3d1
3cfb
3bdd
13e9
986e
0355
144b
bc80
d356
4556
4133
2978
534b
fc7e
9c5c
61c6
5fe6
9866
edf4
7cc9
aa89
b1a3
012d
7594
1752
b980
92d5
10ca
7ca5
5893
f1d8
54e4
2ed0
8880
b70f
89c3
15d9
e5d4
022b
bb62
2e83
5480
f682
f4f9
8de0
428e
cff1
1b2f
6b70
9a90
ded2
7530
a1d1
cb0a
8cb4
933f
3cec
7648
81d9
0efd
fbfd
9173
2eb5
bf2f
1037
1dc8
9d5d
7a9e
2bad
12bb
a758
ef03
6088
e469
75a8
9cb1
c7aa
663b
7b81
95fb
949c
3d36
00cc
2027
883a
b91e
0b80
68a6
d80f
6191
0e19
cbe1
7c48
0f10
826e
c85b
52e1
593d
ee96
4fb6
b639
5b50
c754
8971
0592
7b8c
1a4d
2c20
d616
6c7c
26dc
d5ff
a754
7792
1fa9
b3dc
a791
dde9
4dd7
ecb1
f89b
7d41
b5b5
a49c
ff15
36e8
756e
a8f4
29ff
8955
2b89
bb35
f327
a183
86de
4947
bc94
5f20
8418
4897
2bfa
6418
a1d1
1a99
20c0
8f37
2327
99ea
4326
6e79
41b5
2dce
603a
e45d
497e
8264
55bc
6ede
01ae
7ad8
27f6
e327
4e07
ebde
429d
dc9f
f501
5279
8697
699d
c3b4
cd62
b340
c17d
0d69
de7e
84f3
f98b
3155
b545
63bf
6d7e
5ddd
852b
ef22
e59f
0a0c
9eb0
179e
f617
f1ef
cb4f
a200
d344
012e
fb33
f8cb
510f
645e
275b
9771
c0f8
794a
068d
7719
185e
4bad
6d2c
253e
9855
75f5
1fbd
7c95
bdd9
ee2b
d3cb
6e12
0291
eed2
8166
48bb
5718
930d
41c7
f138
f029
d19a
b96c
7594
dfcb
3d8e
38de
3236
02a7
6cd5
146f
a78f
1447
4356
af31
432e
53e4
21fd
873d
8b93
1193
37ff
897f
0e3b
4813
1ec8
5e24
e6d6
afe3
7955
4171
e6f4
5808
14f0
043f
5a53
20e6
e8cf
f955
ee61
2e8e
70cd
8bc0
bf68
71fe
5af5
9538
d4d2
fe51
f827
6b08
cf99
a23b
a898
4c4f
fb89
3824
ec18
4025
87c5
9d10
81db
cd4f
f913
84ac
96d1
deea
eb93
b615
eb83
dd4e
bace
dcfd
07aa
e215
3612
a087
72ce
060f
aafe
f557
df29
c5d6
f494
9e18
9aa2
34f5
56e4
4590
671f
b138
7cc2
9074
5a04
fe5c
831f
94a8
25c3
826f
ee41
a931
c594
81cc
fcc0
6be4
8ee8
1f52
91f3
61ab
aa71
bb28
7782
6ca1
2091
d9a2
9784
f4c7
b69f
6c08
5674
0b82
1250
ca4b
8659
ec51
7121
64fe
8adf
7642
05d1
d035
ea7f
641d
8e90
66b4
bf4c
ac5b
2c8b
5f3b
f62d
2aa5
f8c8
4dd3
b254
42f0
ad71
6e36
0a9b
760c
3a3e
c7e6
5c98
9766
6cd8
c650
924f
0069
c72f
a519
756f
83db
cefa
0ad1
03a3
5b67
7a5b
b3d4
4484
4ba7
72dc
dc03
8bc1
f10e
8421
2328
0103
eb49
fd0c
dff3
8953
c915
0370
83f0
01e6
1442
517b
fc05
eda2
e4ef
b6d1
94f8
f7f3
a17c
64fd
faf4
15fb
b616
77be
3a55
2433
1540
2809
6aa1
b587
ec80
96dc
2573
ca5f
a104
b870
107c
a452
3b32
84d0
3aa2
f896
9e07
99fd
669a
eb19
00d8
79cb
49d1
ca68
8660
2a8e
85c4
612f
aa05
4c71
cc7e
8988
54b5
c54c
554d
2141
41af
9b1f
0a2e
ab73
47f8
1553
5a3d
dc71
536e
e576
21ae
7a41
6e22
9413
2579
0982
d2bd
4a7b
4d66
5582
3e3b
9e95
8185
4321
b796
72fd
4b90
71c7
05e8
619d
d4cf
9abf
faac
ed8a
550d
cbd8
9441
0591
af47
cadf
3ce7
f17d
3dc3
daed
59cf
4154
27c2
f99b
a070
0d19
1200
2627
024f
5d84
ef61
a31c
9b74
a2ee
2ab8
3171
b2f1
2650
94d5
144f
25da
8e66
2d92
89f4
647a
c54e
c033
7343
f04b
7c1d
faa1
9135
faaa
f56e
2943
a64c
31f4
fa94
975b
6e80
0173
b945
1dce
856e
c6f5
9f0b
38f4
b275
3312
781d
8b89
6cca
bfdb
efe5
c787
5bcc
9bf1
115f
3095
12b4
d0f3
fff0
12bd
1cc3
58d3
67f8
4d5c
71d3
c9c3
55b8
4392
5817
fab9
32d7
98c8
cb45
48aa
e677
e54a
8f8a
3267
0386
1643
cc09
d4cb
d06c
10d0
09b9
a254
4948
6e2b
5286
4406
9dff
03b1
ae2e
b2a4
25f3
d39f
efd0
fce4
310a
e4ef
31ce
c644
7afd
434d
7ea5
2631
99d9
14a8
708d
928c
029f
fc7e
35b0
14c1
8d51
57cf
d2d9
33f9
b52a
a755
040a
84e3
0195
e804
e280
c067
edaf
0f74
4422
5126
1c64
31ba
e99c
1369
a6d0
c4b6
c6a3
54ff
dd39
38f5
8097
2cbf
9806
ddaa
e8ef
1c62
43f2
55d3
25bb
3118
dab6
c6ed
8a7d
997d
e904
6378
421b
c8d4
12a3
09de
8f16
b938
75c6
6b6d
3db6
bbda
7200
2956
94eb
3a0d
b742
7707
b544
9cd0
c06d
bc48
b1e0
92dc
a7ba
98c3
9620
ca95
f6fc
4b3e
4f02
56dc
effb
d449
fb03
198f
16b5
207a
bc70
b665
7339
1ce2
539f
c397
6cc9
8f6b
3467
c4ef
67f2
64f3
facf
6617
1c6c
c0c3
a104
4133
7704
1728
8aaf
6063
06e2
635b
c7b4
c979
553f
3873
7d98
e480
70c2
a465
8437
8864
8e34
c419
4ec7
14c5
2083
b3fb
0002
03b5
0327
b0b0
0924
fee4
8fa2
ada9
416d
1bf2
922b
540f
5d19
8940
7f8b
f238
57a4
a683
3367
528b
7911
12f0
6476
08dc
817e
c152
e75c
7196
cd85
e0f1
ad2a
e131
50aa
5f8c
99cb
0189
8654
b0ec
4d2c
48af
86bd
83cc
a82b
dc67
4b2b
1229
3a3e
6505
ad94
e739
c07e
2641
04e7
fe46
1559
567b
64c5
5209
733e
e87d
ed3b
f87c
e84e
f209
be2e
bd7e
90fd
65e6
0e55
ae2a
9911
2611
f849
a304
dc66
6971
0c74
1143
f732
0463
c24e
822d
1b73
3506
31e7
51c2
c6fb
37d0
1345
96bb
aace
7f60
23eb
afd1
a4b6
0041
cb57
ce9a
26d6
f1e0
7051
a3b9
d8dc
10ee
6188
faff
5691
0947
c2b3
be2f
78be
9e47
c504
8bcd
e549
8932
c13b
69ed
69c4
df84
e267
f83a
b0d7
009b
e941
d38b
de20
26e4
62c3
496a
98f6
1668
0a96
428b
f5b4
27a0
0df0
00d5
