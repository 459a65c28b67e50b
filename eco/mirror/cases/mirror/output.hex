5967
744e
5e88
6440
6b8b
5646
785b
b294
96bd
737e
4656
6e61
414b
8d61
c8c0
adb5
96a0
b294
95ca
9674
c4b8
c0ca
91ac
7275
8c80
a59d
7d8d
9686
6b88
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7a5b
8381
7077
ab8b
8fad
6578
8377
9e84
7f99
6064
6d6b
726d
6b76
a275
acb6
aca3
cace
6c90
6c6b
9d7c
c4b5
b9bf
8bab
767f
997b
b2b1
a9a3
779b
6b6d
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
728b
2b48
7743
5f8d
7b40
a5b5
427a
3b2a
8656
6487
6a57
7d82
a88f
9aa3
5376
b873
9cc8
7f87
a089
7189
927c
9298
979b
7282
9978
c0b6
c3c3
87ab
6b73
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
4332
615d
a474
3f8b
864d
c29d
79b5
8e7c
5970
5a5e
4a42
616b
a063
bbcc
9ba0
8586
b0ac
d1ae
8bb8
d0b3
a6ae
9dbf
8871
7d8e
9f91
ac97
a8c1
8d8d
7d8c
6c70
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
654a
3052
3c24
9971
b8b6
868b
7a93
b295
6e90
4a5e
3633
7762
bc82
91b9
767f
9388
8e9b
8b83
cda1
9cc1
d1b6
c2d7
aa9a
8cb0
9388
918c
99a0
9e90
91a9
6e78
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
466a
6c40
958e
c2b8
99a1
b5b1
aea9
acb2
93ac
395b
3b37
785a
9772
94a7
8d8c
bda3
dfe0
7db1
b474
59ae
763c
93ab
cc94
b6d4
a7ac
a4a1
a0ad
707d
676d
706f
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7158
4455
7665
3655
3e2d
3344
9852
84a7
be97
6892
8680
7679
6958
b6a6
618d
b676
dbd9
71af
aa87
a5a8
aaa3
9aa1
c7ac
cdd7
9cb0
b69c
95b8
787f
9f84
7898
6b6b
6b6b
6b6b
6b6b
6b6b
7e6b
7a85
6366
8485
8775
738d
685a
8687
6b73
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
9b81
3c75
7e48
487b
5845
a385
8c8e
a1ad
7275
8b7b
9eb0
a58a
8f9c
7e86
b0a9
9482
969d
d4b9
8ab2
a181
8fb3
ab86
b5b9
d1c4
93b4
afa2
a7ab
95a0
8281
7889
6b6b
6b6b
6b6b
6b6b
6b6b
8f6b
949c
768f
5065
8b5c
7fa6
7953
b0b8
6b80
6b6b
6b6b
6b6b
a595
5b70
4f5c
6b62
4752
6847
7c81
8c86
757b
6571
6764
6362
716d
6a6d
6b6b
6b6b
6b6b
a07f
708e
9773
5e9e
4928
d39a
99b5
839a
5f54
bd9f
a2b8
a2a5
9b92
4c85
8e63
947c
7fa0
aa8d
d3c6
e5d5
cae9
d3be
7faf
daa1
b9e6
7292
9c7b
a0a3
5580
604d
6b6b
6b6b
6b6b
6b6b
6b6b
616b
b374
50a5
3e29
7f69
919e
9286
707e
6b6e
6b6b
6b6b
6b6b
d097
9db8
669a
3f39
564a
8e74
757d
c3a7
a2ac
7896
6971
564f
a98c
2c78
742f
a1a7
6b7b
8288
795f
5f7e
483f
8878
868a
946e
7391
a989
a8b8
a1aa
5a86
8b67
3f58
a889
9f81
dad9
dfd5
a0e3
767f
ce8f
d9e7
83b1
c59e
c4d2
7990
857c
b992
77af
6c69
6b6b
6b6b
6b6b
6b6b
6b6b
7d6b
9978
679a
7552
8c8f
9c98
88a7
7367
6b73
6b6b
6b6b
6b6b
8786
7f77
7975
6b68
7176
be9b
81a7
8c7d
9994
baab
81a9
c28c
7bbf
4f45
8362
6988
6b65
7d83
aa82
c2d3
6083
7b5c
8872
749e
403e
9475
6a73
97a0
454b
9776
6d82
9e8e
ad8c
d2de
d6c6
899f
b4a5
b0a5
d2c8
90b0
989a
a59a
8d96
627a
9d67
a8d3
666c
6b6b
6b6b
6b6b
6b6b
6b6b
916b
909f
7593
4f4b
785c
8477
799d
625a
6b6a
6b6b
6b6b
6b6b
9577
8880
9f9b
a6b4
3c68
9253
8ebd
6363
474c
9879
4f75
7747
c3b5
677e
c69c
5c9a
6b5f
2d35
8c42
91ae
5b89
ae5b
8ca3
8c89
5e72
7d55
5969
8274
a581
7588
9e8f
8a92
b8a3
91b3
9e83
8fb0
8c99
705d
b38f
85be
bc8f
70a4
7066
8c7e
806e
92a6
6a71
6b6b
6b6b
6b6b
6b6b
6b6b
826b
91a8
7981
6374
4a44
6643
4782
5b3a
6b6a
6b6b
6b6b
6b6b
2a4c
866f
9579
9ca9
3f5e
8055
83a7
8177
5960
816e
6373
a272
6d88
cdad
9cbd
727f
6b6c
5271
a051
3883
8a63
555b
3352
4533
9574
a3a0
7887
6077
aa83
7886
7365
acb0
9589
a28d
c4b3
b3ab
c1d1
b8b8
c4a9
71a9
b87b
87af
8574
b6b1
928c
5f6c
7072
6b6b
6b6b
6b6b
6b6b
6b6b
746b
7263
8093
7e69
5879
734b
608f
8169
6b74
6b6b
6b6b
6b6b
7b86
c793
97c1
9396
7d81
9580
879b
7992
5961
5f58
7c5b
a586
91d6
3a3e
7985
8975
6b77
5b63
613b
7a60
956c
4081
5562
8754
929f
6b7f
a68b
497e
8f60
8ba5
5d6c
7e54
aebe
bfab
d9cf
85c2
c0a6
cdb7
929a
97a6
a39f
9b82
95a0
ada2
7bac
4c46
6a63
6b6b
6b6b
6b6b
6b6b
6b6b
8c6b
8769
aac6
7885
7860
9b9e
7d93
7575
6b6e
6b6b
6b6b
6b6b
7440
9f82
6581
a09f
8666
7f9e
9882
a9c0
7885
c286
90ba
c0a3
428a
ba74
8195
6b78
6b6a
5763
4b4f
6959
916b
75a7
3642
843f
c5bc
777f
7e7d
8487
b7a2
80ab
9c75
5a76
9e96
9881
5caa
281a
af7f
bfb6
79a0
c0a3
a7a6
b2a9
bcb0
acb9
6baa
8250
7186
6b6b
6b6b
6b6b
6b6b
6b6b
646b
626d
9357
abd1
9675
b3bb
9cba
5860
6b67
6b6b
6b6b
6b6b
7b5a
c8b5
76b3
546d
894e
8296
9095
998d
97a8
a57c
3b88
7235
717b
5251
aa69
87b6
6b6e
7447
7488
353e
7230
3e73
6b79
be7b
9baf
955f
5783
a5a1
8d97
607c
9c74
849b
9a7e
7981
d7aa
e9ef
63b1
9f4a
9f9b
d6c8
c2c8
aac9
969c
c8c7
71c0
6e36
7286
6b6b
6b6b
6b6b
6b6b
6b6b
726b
2d57
9b59
9ba0
ddbe
b2bb
80a3
6569
6b69
6b6b
6b6b
6b6b
8568
a49f
8a6e
85bb
9f6a
a0b7
7797
7849
7ba6
ab85
5398
6773
6832
9da4
a38d
abd1
6b77
caa8
9fc5
9a6b
a473
5cb2
2d37
a259
b2bd
6a69
2c4c
4951
7f67
a8a0
6e8b
a088
82a4
6f78
b18a
cfc0
6ad4
6f36
8a9b
ca9e
afd6
9689
6489
997d
75a5
6274
675a
6b6b
6b6b
6b6b
6b6b
6b6b
a26b
82a6
847f
545f
ac87
737f
4c5e
8e88
6b73
6b6b
6b6b
6b6b
8f95
3961
8a66
99a6
9d6b
9cd4
6581
5731
8785
a697
6b8c
819f
aa80
bfa3
7acb
6d60
6b6d
6066
7555
3166
7610
cbb2
866f
d6c6
79bb
8b62
7590
7573
9eb3
9fa4
4865
7050
8c9f
887b
bbb6
6ab1
be98
97c6
6db0
9351
bfce
b490
81a0
677f
7768
ab7b
7397
6b6b
6b6b
6b6b
6b6b
6b6b
7d6b
a698
6e70
7166
7f68
686f
7b82
757c
6b6d
6b6b
6b6b
6b6b
5680
686f
7898
a45f
9998
a0aa
9c9f
8f7d
b59a
938d
5175
7481
5d67
7a93
ac8f
596d
6b67
6182
c290
b2e0
6560
3741
ab74
b49b
6280
6951
7b90
8278
72b5
baa7
3a82
ba72
bc95
e2d1
7499
868d
7269
b7a6
a4a9
d0b4
e9ec
acd7
75a7
b69b
8fc0
b5a4
6f8a
6b6b
6b6b
6b6b
6b6b
6b6b
626b
ac81
5e89
a357
848c
7173
6ca0
7d7c
6b6f
6b6b
6b6b
6b6b
1d37
6d81
5d60
a36e
8198
86a7
cdac
b1c2
8294
726f
bdac
7998
9277
8fa7
b6b3
5564
6b66
624e
bb7f
ddc0
8aec
7582
d5b5
7fb4
373c
5454
467d
7047
777b
8fb2
3e32
ae78
bc98
e1df
bc97
a9d6
d2cb
8de1
a177
d2cd
dac6
98c9
94a5
c484
669e
a171
708b
6b6b
6b6b
6b6b
6b6b
6b6b
656b
cb9d
85c3
9648
8486
7555
81b3
8a96
6b71
6b6b
6b6b
6b6b
71a7
3b41
9e53
aa84
a494
688a
8aab
7da5
aba2
7e82
9b97
bcb0
bcd8
c5a6
7abe
787c
6b6d
b07e
a561
84db
91c4
a166
b7cc
5aa6
5778
8490
337e
9568
796b
89a6
6a4a
919d
d8ad
abe7
bf62
e2f3
f2ea
a3f4
b973
d5d2
b0bc
9ca8
b9ac
bd9b
6483
4a72
6858
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7990
aabc
7b5b
bf94
b084
c3be
667e
6b6a
6b6b
6b6b
6b6b
839f
5353
4135
9695
b7b2
5459
697a
74b3
9368
bbaa
70ad
a157
b2c1
e0d1
d7bc
96dc
6b70
4a56
5486
b56b
93be
b6cf
5498
9791
6360
74ae
3a5f
90a1
4c9a
8259
3e5d
ca81
c199
d7e9
7159
e6b7
d3f4
bfb8
b5a8
e1d1
7ecf
c1aa
a6db
c8a6
7b7f
9593
6c78
6b6b
6b6b
6b6b
6b6b
6b6b
5a6b
b499
ccb8
7b77
7c76
9973
a284
7ba0
6b6d
6b6b
6b6b
6b6b
3035
911a
2648
aa9b
a3be
6e42
586f
5d6f
6843
5a87
a33f
3768
555e
9385
9d9a
6c7a
6b6b
a67d
765f
4a65
333f
9f75
a94e
9192
979b
9289
4b4f
717e
828b
7730
4351
be6e
6cb7
ad86
9995
e5c7
cdc5
b7c9
9d71
ecd2
ace2
e9d1
bcd9
c1be
c38b
887a
6d79
6b6b
6b6b
6b6b
6b6b
6b6b
306b
c98b
b3a6
7c78
335a
9a66
c6a0
88c7
6b6e
6b6b
6b6b
6b6b
62c2
8e73
839d
a7c6
a2cc
5f69
4770
5b3b
a45c
4291
7c5e
988f
bfdb
367f
587a
6658
6b6b
a0cc
3b4b
ca50
a1ad
8edf
8c5d
535b
4e5c
999d
a69e
5649
a68a
405b
6276
8155
9f75
cb87
b689
99d9
d39a
c28f
957f
8980
c2b3
c6bc
afa5
8e96
bfc1
96a1
6c76
6b6b
6b6b
6b6b
6b6b
6b6b
836b
d0c2
897d
93ae
9e9b
b6d5
a4be
82b3
6b6d
6b6b
6b6b
6b6b
785e
87a6
a961
758a
8668
4557
6383
767d
6871
5e54
5c3c
7a81
eebc
97d0
abac
8ac5
6b6e
75af
ccbb
aabc
edca
be56
a1d4
9ec9
7592
7179
8dc8
482b
b689
7fae
c0b1
8699
5770
a1bd
84c3
edc2
92aa
cb75
b0be
7969
9a93
bb98
a680
ac74
a7eb
7f66
6c75
6b6b
6b6b
6b6b
6b6b
6b6b
816b
7689
7e74
9789
c998
59b4
72c2
7e9e
6b6d
6b6b
6b6b
6b6b
a081
9972
61b7
4da8
4f6d
3022
9ea3
55a1
8e94
83ae
a07e
607d
c969
b382
59b5
5523
6b69
8d6b
94d5
7850
7db5
5db4
7ccf
5060
84a7
5751
8e7f
726d
8291
b5ab
758f
dac3
6e86
c69e
987d
95c7
6cc2
d463
bd81
c6b9
898a
ce85
ba99
a395
6ddb
598a
6a62
6b6b
6b6b
6b6b
6b6b
6b6b
6e6b
616b
7171
785e
8a71
4d6f
aca2
7496
6b6c
6b6b
6b6b
6b6b
4e92
bc47
c3c9
7ad4
9583
508d
97ab
949d
bc83
739e
a24f
3e44
5e94
bcc6
a7b5
6c78
6b6b
c130
7bde
b695
53e2
7375
35a2
7440
323d
5a21
b43b
c479
38b2
9c53
976f
bcad
8f9a
887a
5e90
b392
a5eb
76a2
b94f
d7e6
778b
d276
c1d0
6ac8
489b
a13f
6c7a
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
c9cc
9f43
bd4e
4aa0
5c74
5fba
8090
cc6a
6290
3561
3525
9456
67cd
4b5f
5a2f
7a9e
6b6c
7c6b
bb5d
6cdc
7f20
298e
52cc
3aa9
1a7f
3975
b066
d262
7b8c
bd68
97ae
6c76
cbcf
d2d9
83a2
bd75
aeec
addf
d9b0
89db
9369
c25c
efeb
8df4
7c9a
7959
6b6e
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
b28a
7ea0
8d38
94b2
a0a6
88c0
6a96
8d7c
63ae
4681
3d66
a857
9ad1
cca9
beae
759d
6b6c
9bd6
a9c6
7764
e66c
6149
4649
3fcf
33a9
a2ab
72bf
ad8d
e1c2
b778
6623
739f
de6b
8f9d
5f44
dda5
4cb0
bbda
e862
b57b
c238
a19d
d9cb
78c6
b1cd
a481
6b72
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
4073
ab5b
7d2b
8d76
71cd
c9c3
3a78
6d96
b46e
475a
337b
3aa2
71a5
71a8
da79
6c7e
6b6b
20ad
41d8
1d32
555d
2a4f
89d6
9e38
4376
b199
93be
6dcc
f3a6
f079
3854
7262
926b
886f
6b6d
c86c
69a0
7a7d
8e60
d664
9d56
81d1
97d3
697e
968a
6f99
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
88ca
b0b9
43a1
7abb
5051
a49f
494a
d1a4
c478
75d1
3a73
5ed0
1c98
3955
3dd0
622a
6b6b
6b6b
6b6b
6b6b
6b6b
656a
7179
7c5b
6069
7877
9585
5eae
b969
bf4a
75aa
6ea4
6b6b
6b6b
6b6b
716b
6b70
6b6b
6b6b
8e6b
716d
6d91
70b3
8274
6b6d
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
1312
9939
c982
57ea
513c
6d53
2d93
bb7a
c4d9
26af
b4a6
c1a5
31bc
1331
406b
6a5d
6b6b
6b5b
6b6b
6a68
6b69
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6c6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
2061
5213
66ad
a392
2fa1
5434
1974
8639
90bf
4ead
3b7e
2cb4
5e6b
45b6
9a27
6c78
6b6b
6826
7571
5951
2e28
1e3e
4c26
6b5a
6b6b
666b
5a6a
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
8a6b
a67d
8c55
a0d4
8ec3
6a46
3d37
b953
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
204c
3eb6
97d3
bea9
63db
8d93
4273
bc95
61f5
b6e0
42c9
45a2
0b26
2ae1
b68d
6928
6b6b
4e21
be80
569c
2f4e
418b
6838
3b22
4a44
5660
236b
5550
7e7f
4b6e
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
ec6f
2bbb
4ad2
7689
53ea
77bd
4989
b136
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
656a
6475
7a7f
827f
7693
9192
6d8d
b494
85c4
a097
b28e
183f
74ba
f527
305c
6b59
6b6b
2b1c
9f23
5b15
3d15
1f6c
873e
4949
a43e
477e
3e8f
6225
baa6
2179
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
3467
bffa
25ad
a46b
9095
8bbe
a38a
5c67
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
676b
6b6a
6b6b
7e57
5965
2d0a
c241
4b7f
8a31
7255
b644
1f98
6772
4e3c
9fa8
4d95
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
3e66
b6db
14ce
bcaa
3450
b66b
7052
8ac8
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6e6b
ce90
6d5f
612c
9e5c
a384
7040
7462
95a2
7782
6062
6d79
6679
6b6b
6b6b
6b6b
6b6b
5f59
91bd
8028
db38
158c
6760
294e
4839
205e
6635
4747
8cbf
96ab
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
3e65
d1bb
6995
c170
5719
8f46
98b0
b4e7
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
746b
e1c8
9c2c
5386
84b1
82a7
7348
7796
b9ac
a78c
4e66
8daa
40e6
7366
6b6b
6b6b
6b6b
3544
ac4f
7468
4a72
236a
aa33
355a
2472
4b6c
733f
5e48
d2b4
cba6
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6c6b
9c77
b352
8d22
31c0
9e4e
948e
bd9f
b5b1
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
646b
803f
5d92
4950
4e5b
4dcd
9da3
83c1
6b74
9e74
93a5
c978
c6bd
9aa7
6b6b
6b6b
6b6b
894a
1487
2d38
387d
3571
5929
4524
6661
9970
a299
9a52
a7a1
9f91
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7d72
cf37
9377
7a4b
8f96
a662
8360
92b5
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
5b6a
7122
7cca
7bb6
649c
57b7
a673
bd8a
84b8
3fb5
a66e
3c62
5bca
461d
6b6b
6b6b
6b6b
3e35
305a
5581
6153
2226
5424
6c8b
4f6c
a662
9bcf
e578
8ad3
9474
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6a6b
405e
496d
99ad
596f
9db7
a95e
7784
54a5
7682
6666
7a65
6b6b
6b6b
6b6b
6b6b
6b6b
606a
2732
8f51
6baf
93d0
7bb1
b68b
9497
8997
ad89
afc4
7435
50a0
dce5
6b6b
6b6b
6b6b
718e
4328
3e16
916f
2f27
1d09
994e
6547
6539
79b5
bf7a
80b4
7445
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
766b
b4a7
99c3
6a75
707d
6382
7f7d
5490
708b
6863
8d79
6b6b
6b6b
6b6b
6b6b
6b6b
626a
153d
7034
8a72
6a8e
7ea4
cddd
3970
4888
ae97
876a
604f
3a95
8794
6b6b
6b6b
6b6b
b44f
375c
4b5c
8a83
2c20
4558
3220
512b
5650
606a
9a65
859c
6254
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
956f
a4e1
bc50
cfbc
6e8f
a796
a8b7
6f7f
6562
6d70
88a5
6b6b
6b6b
6b6b
6b6b
6b6b
686b
976a
59ac
c8a0
3092
ad6d
72b4
7331
4e75
ab7c
a37f
7458
b3d2
cfcf
6b6b
6b6b
6b6b
674e
575d
2b54
4a5c
312d
5241
584a
6d76
3942
3524
6e5b
9f7e
b2bf
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
696b
5958
8dd9
2e3e
6b55
5d68
b162
9696
6495
6756
6871
7a9c
6b6b
6b6b
6b6b
6b6b
6b6b
5269
411e
4c78
d2d9
5ead
9359
556a
b67f
4c6a
8b39
71bc
895c
73bf
4667
6b6b
6b6b
6b6b
323a
9154
2830
875e
9aa8
6095
4e44
6797
343c
6665
6348
7856
b59a
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
706b
ad91
9d45
c58a
aeb3
8389
a265
8b87
798b
687c
715c
4c88
6b6b
6b6b
6b6b
6b6b
6b6b
7b6d
597f
6cb4
bfb1
96ba
8e74
9688
85b0
6d38
4d48
7388
93bf
6467
b44a
6b6b
6b6b
6b6b
4254
5147
848d
6d70
6a82
292b
1b34
7b51
2c6b
6b64
5455
6c64
7a63
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6d6b
9d7d
969f
86a5
5ca1
aba0
9a6f
b58e
817e
7c95
6262
557f
6b6b
6b6b
6b6b
6b6b
6b6b
716b
9386
436f
998b
8495
8e92
7e90
9186
5e5e
575f
8e76
7a73
8d7b
c0cc
6b6b
6b6b
6b6b
7946
a98e
4875
554d
4368
4f54
5831
5979
4448
3b4f
7266
b0b0
5b5e
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
736b
d4a1
4683
775c
8a9b
bbb7
6e81
985e
7883
7f77
5d6c
6e83
6b6b
6b6b
6b6b
6b6b
6b6b
5868
704d
6a54
8eb6
5280
868b
337f
9947
8784
c1a6
7dae
3d1a
4f79
ab8b
6b6b
6b6b
6b6b
564d
5379
2465
4e2d
5076
3d5f
9a66
2b6e
895b
6768
c699
99c5
9a98
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6a6b
6d6a
7772
8184
696f
6e4d
6e80
786e
6f5e
7781
6b6b
6b6b
6b6b
6b6b
6b6b
6169
a96b
afbc
6fbb
6e75
9599
457b
9061
8099
8068
6244
7434
53a4
635d
6b6b
6b6b
6b6b
616c
333f
675d
5a86
3522
3c2e
9b8f
605b
7342
7480
c4a2
7591
7a94
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
5d68
5955
6e50
6a74
6c77
7188
7e64
6875
6b6b
6b6b
6b6b
6b6b
6b6b
a074
87c1
c09a
6480
7b96
656e
534d
8b66
97b8
85a0
6c7d
a865
9cbd
ae6c
6b6b
6b6b
6b6b
9bc2
286c
6c3c
6393
9f83
c793
a0b3
6387
6322
6485
95a3
5853
594e
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7f6e
6f8b
8462
7b7f
7c8a
5b7a
725f
6d72
6b6b
6b6b
6b6b
6b6b
6b6b
8871
6c8f
8c7a
88b9
998f
6282
262b
733e
97a2
ba95
b8ce
8395
8b50
5a7d
6b6b
6b6b
6b6b
3577
554c
c180
cdbc
7fc0
a76f
8b90
6c71
4e42
825f
6091
644a
466b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7e6f
6b85
7f65
848e
747b
6159
8378
768e
6b6b
6b6b
6b6b
6b6b
6b6b
5a67
7e65
424d
918f
a161
98a4
4259
6846
9d7c
9879
94aa
6e9e
c06c
5296
6b6b
6b6b
6b6b
9c7b
6086
747e
5f6b
ac70
91b8
d199
9ec5
8473
697e
5e56
6981
476f
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6569
6669
6e53
7283
6f7c
825e
8294
7f87
6b6b
6b6b
6b6b
6b6b
6b6b
806f
a196
7292
8297
8656
7d6e
666c
534e
6c63
6e5a
526c
c075
61ba
693f
6b6b
6b6b
6b6b
888c
7c89
4a5a
725a
5a65
b1ac
9095
9590
998c
758f
504a
5976
423b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7a6d
8e8f
8d81
7a86
6474
8367
6e78
7e7e
6b6b
6b6b
6b6b
6b6b
6b6b
616b
293f
6145
8981
a087
98a4
4a65
9573
4380
be63
8fbf
7567
9da7
a8b7
6b6b
6b6b
6b6b
7051
cca2
6592
807e
8d67
c5b9
b5c1
4773
6c52
9ba4
434e
696a
4c45
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
776c
8387
9281
8489
7370
686c
756f
6b6a
6b6b
6b6b
6b6b
6b6b
6b6b
8971
859b
4d5a
af86
c3bc
92bd
4e64
8e6d
717f
7963
6374
7f81
ada1
88ac
6b6b
6b6b
6b6b
553b
5764
5654
6059
6c5a
aa92
7e77
537e
4639
586a
4834
7266
5268
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
816f
8595
8c7a
7786
7c74
6463
9288
5f78
6b6b
6b6b
6b6b
6b6b
6b6b
8e78
2e68
5249
9e6c
c5b4
6695
5666
524c
9a57
729d
756f
6c6f
a8a4
6c89
6b6b
6b6b
6b6b
6d88
6d5e
8c8e
415c
7c4f
8fa2
8383
6f81
4d47
786c
4c5d
7a57
6b83
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
5d67
6e5f
8174
808b
707a
7061
938d
758d
6b6b
6b6b
6b6b
6b6b
6b6b
aa7c
7fac
a58c
71a1
8152
9a98
7f92
8994
a37c
8f98
979f
7784
947f
95a6
6b6b
6b6b
6b6b
7749
6366
a0ae
9469
8cb7
c495
b9c6
73a4
7f6b
7f6b
7891
8f72
95aa
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6469
7c6b
6d7b
7373
7d6e
707a
8e85
7582
6b6b
6b6b
6b6b
6b6b
6b6b
a782
3876
996b
8da8
8e6b
7088
a37f
90bf
826f
788a
6b73
6664
5148
746c
6b6b
6b6b
6b6b
8641
707f
a49f
b999
b9d9
918d
6a8e
8670
9997
506d
886c
a08f
83a0
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6c6c
806e
828b
667c
8b67
758b
8c81
6d78
6b6b
6b6b
6b6b
6b6b
6b6b
8679
6264
728d
ae7e
6e89
7079
9971
789d
7881
6c51
8599
ab8b
8d87
4b71
6b6b
6b6b
6b6b
994b
8ab8
7b7a
7c7b
e8ae
7fc9
4348
9062
b1ae
8196
918d
9589
718b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
666c
7962
8784
688c
7258
7b7e
988e
7181
6b6b
6b6b
6b6b
6b6b
6b6b
bf82
7ac7
2c40
5b39
7e6e
8285
7277
5a65
4f62
9158
a1a9
a29d
9ba2
6485
6b6b
6b6b
6b6b
6762
ca8f
93cd
4158
6f4c
9182
aba2
abb3
b6b3
838b
c2b3
6493
6e66
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6a6b
6f69
7370
6977
625c
6f6b
7578
6d6b
6b6b
6b6b
6b6b
6b6b
6b6b
9c7b
8fa2
8689
4667
af6b
8fb6
5c66
6a63
4f6b
876a
877e
907b
85a4
737e
6b6b
6b6b
6b6b
8287
acae
957f
6ca1
7157
9576
7c9c
ab9b
5b78
5152
d78b
8fcd
797d
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
907b
5778
7165
7c6d
8b83
9599
6675
6a72
5d68
6064
8760
797e
7e8d
8382
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6a
736c
6972
7d75
5263
5a57
9b71
92a9
6973
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
9d7f
3f7f
8850
6e87
374b
8354
738d
5566
4c3f
645d
cb9c
85bb
313f
6b59
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
7d74
6b78
a773
b2c5
83a6
574c
948e
3b5e
825a
677a
a68d
7e90
3141
7c70
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6c6c
6d6d
7c6f
8e8a
8997
545b
8678
6a70
8185
656c
9169
99b4
585e
6464
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
6b6b
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9594
9094
958d
989c
9090
a198
8694
a49e
bca1
8fab
6087
9f70
a296
a2b5
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9394
9493
8a90
7581
8175
8d84
939e
5271
8b56
c5c7
d2b8
c5de
94a2
9494
d5af
b9d7
949e
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
828d
7174
5e61
b387
6ba9
9259
a3bf
8179
928c
8592
9a93
8c85
777d
5e82
4846
603c
a3a0
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9aa2
8e89
597a
3744
724f
7669
96a1
5c7c
a05c
b5c5
7895
aa8a
c0b5
a8ba
9ca4
9d99
9498
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
bca6
889b
aaa4
4882
a361
999b
89b4
5953
5551
a097
8a78
7186
887c
6d82
5468
5641
8d77
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
c1a2
81ad
4a67
a562
b8ca
7e8a
aa97
87b2
a773
bec0
b2b1
9eb5
aea1
a0a6
9aa1
9896
9496
9494
9494
9494
9494
9093
9991
9ba0
9b93
969f
9b98
8491
797d
8170
a69d
a3ae
8499
5057
6064
2439
3333
8a40
97b2
3d6f
7534
8dae
7c69
8383
747d
636c
b089
a2b5
8583
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
6b89
b171
74a8
a48b
a19f
b3b5
a4a4
7e9a
a082
a9a2
d7be
b9d7
dac6
a2c2
9495
c0a9
94ab
9494
d3b3
8abf
6b82
2b3d
b256
b4d4
a995
90b3
8a87
576f
8969
5279
624c
9684
aea5
c6a6
6fc6
7e57
7874
9e95
a295
85a8
9c82
6c8f
8676
a292
6381
3e56
5246
4850
7044
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
ac98
a2bd
566b
9d84
7475
b6a3
84aa
7c6c
9d8f
bba5
9bc0
af9b
ccb9
bbd1
949e
9f99
949a
9494
aaa8
ad8e
71b1
a47b
7faa
6e4b
8d9b
828e
7866
3b66
875e
4261
735a
a397
8c90
9597
2863
8e42
aea1
75ad
4050
ad5a
96c4
7d72
9ba2
9993
7085
7d63
b0a8
baac
9eb8
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
6c87
5757
7a65
ae9c
a5a8
a0a6
8f96
808a
c397
dcd3
b6d0
abae
b4b5
989c
ae9f
98a6
9496
9494
7e84
9c89
e0bf
bddf
718d
4661
4a3a
8276
a37c
417e
8a71
3048
6746
b1aa
7184
637a
6b49
6b67
949b
aaa0
4274
7443
9e9a
7c83
6c8c
8b5d
5891
7b44
b4a1
95b1
9994
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
7d90
5061
7856
998f
beb6
7dac
865f
8197
a286
b4b9
9094
859c
d592
cce7
b5b3
bbbb
94ab
9494
8e81
7495
4e50
3e47
8a72
4b5d
594f
7173
a28d
3c5d
8e6d
5c81
4e41
8369
b29c
a2b5
5b86
7451
6290
2322
5031
746c
978f
7b81
5968
7e6a
406f
643b
a277
7ead
a88e
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8e90
ada2
718a
b091
7298
546f
5c40
756c
8c6e
a3b0
7d81
9298
ba91
98b2
b29b
b2c7
9497
9494
2245
6934
a2a5
495d
8073
6a86
8f50
95ac
8f94
5a7a
6148
8081
7082
6743
6989
6654
c69f
54a0
392b
9a57
b1cb
949c
b5a4
819f
6b65
5883
3428
8760
9992
8792
a795
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8090
9676
6da8
5a49
7c6e
6870
5f6c
7460
9d6a
80b8
946f
c4b5
baba
9bad
d1b1
d3de
94b1
9494
5b6f
6863
655e
9d80
98af
9b7f
8ca9
977c
879d
8f96
7a72
757c
a19a
9b97
5a83
4843
a371
8292
596a
4f6c
8860
b4b1
737b
6875
4c5e
2a47
2d0f
594f
be89
839d
a8a1
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8b99
4b56
a570
9ac8
a4a0
786b
628b
7865
bc7c
abc8
94a9
7474
9e8b
9b96
acac
a3a6
9494
9494
9693
8988
6a8e
8669
6386
855b
8793
9282
aaa8
a3a6
a492
6b9f
5955
846d
527f
7057
394f
8848
98a5
88b1
464f
8475
635e
7a6a
5575
5852
9f6a
8fa9
8579
949a
9b86
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
7b91
2945
955b
aaab
b6b0
8c90
718a
6f6d
d997
ddd5
96d0
c193
aec3
9494
9f95
b5b9
9496
9494
a694
93b6
425a
633d
c5aa
7aac
574e
a984
96a2
a3aa
897d
8b99
6285
8e61
9d95
6c93
bc8b
a49a
a0a1
7dbf
403b
4947
9a6a
6e8a
8066
6685
8869
bfaf
7ca4
5e52
ba92
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
ad9e
778f
6893
a567
6891
8b75
8888
5261
a77b
b0ac
b0c0
b5c7
9b96
c7a8
97bd
b2a3
94a8
9494
5e79
4443
a07c
7a9a
9a76
628a
8765
8e99
746d
9996
7378
8e86
9ca5
8b96
6d88
8b76
a779
c6cb
7faf
706b
403c
4257
4d44
8147
8684
769d
877e
9d88
638b
855f
c1b8
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
a798
beb9
83b0
5761
635f
875e
7d95
5e5b
8b7c
6f74
8a7d
696e
9480
9896
9496
9494
9494
9494
5967
5162
8967
8f8b
ada9
b7c1
709b
7a6f
928d
7e8b
7465
8d91
627f
6a71
6589
7852
8aa3
7139
72b0
745f
3848
4c3d
3a47
5e2f
8c95
5773
705c
9381
7a85
737a
af8f
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
bc9d
b0cb
a1a3
c1bd
aab9
948e
727a
846f
86af
724e
6497
7560
945f
9494
9494
9494
9494
9494
6081
9b6d
697b
866d
7a97
5875
5054
a38f
8b93
757a
6657
8e8f
7d8d
696b
758d
8d70
aaa2
6d75
7d97
7182
4869
c491
517a
5d51
a4a7
5f57
6a83
5b5b
4f4f
7842
a8ac
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
718d
855f
578d
804d
7699
7c58
6a71
9383
8bad
8975
849f
9188
9488
9494
9494
9494
9494
9494
84a5
7853
5374
3041
8c71
686f
4e5a
8182
7e6a
8086
8368
908d
99be
8070
8f93
717f
767f
a36c
9286
859a
6c82
9c88
7f89
8982
9992
8f8a
c0c1
abab
3b68
c07a
9fc7
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
a499
428a
4239
385d
8b5e
8098
7f76
878a
959c
786c
bf86
97ab
9cba
a58a
9195
6270
2b7c
8f48
ceae
b3c0
c0a3
447f
997e
83a8
6358
838c
918f
af8c
6774
9ebe
8e7e
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
c8b4
83a0
5668
7251
689a
8964
6c7e
815f
a2a9
6668
996f
7b7b
97a1
a6a8
8e94
5b71
425e
947b
2b4e
5a44
9962
628e
4754
6f75
616b
5872
5162
9b6a
6955
73ad
6c82
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9288
a8bb
8c94
8d78
8b95
96a5
586e
5d5d
9d93
5f79
6f5c
7a50
c697
97c4
af99
99bb
cfaf
b9c9
a09e
8960
92be
bb6f
5565
6b7d
4568
6350
7d8f
7888
abb7
6477
97a6
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
2763
402b
dd97
4287
8289
b2a1
7a7c
4d8b
6662
7d82
8f77
8a6b
c082
9391
a095
a3b7
875a
c67e
67bb
7446
95b6
bf74
6c92
93a8
4e93
5d32
898f
679d
7b96
737e
758e
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
6979
5b82
a292
8dd5
6962
2b8e
763f
8f9c
7b75
7285
7e64
859d
8645
b2ac
7d91
8966
7b8c
caaa
b4da
becc
b5ae
7574
68a9
8285
b8b3
767e
6960
6b68
3d7d
b382
78c0
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
6e72
aedc
4884
7866
7a67
8f83
8b81
7482
7c6c
8382
7a83
b9a1
b890
bfbe
9394
677e
e1cf
dae1
b5e9
7e6f
5f7c
5c35
7e9f
6949
c0a4
a5af
ae51
96a7
1447
582e
a089
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
848f
3460
5b50
98d1
7f5e
9e85
948f
5e70
487b
9c68
83a4
9173
9e9c
c8c9
8a93
bc86
859d
b076
1b98
1117
461f
a180
94a3
7875
8b9b
8687
d374
b5b5
6b74
c895
86a6
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
6287
bf67
cca9
a087
8d93
9d49
4f8a
637b
5e8a
9865
99a6
6f73
7b8b
d4e9
8f94
4f75
8fa6
87ba
9350
3766
b645
5075
648d
b965
90c8
a5a4
9592
d183
acd0
9557
b7e6
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
b2a3
9e6f
476c
4c7d
bd9b
ac86
5c78
636a
7e74
776f
caa5
9aa9
5d73
9f8e
7892
8842
8053
31ae
7c7c
66c0
c84d
8da3
6fad
bf96
7680
85b5
4d52
c852
747f
4f62
7547
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
708e
9656
a678
9c8b
9742
ba95
9fa8
6ebc
9060
7d75
c1b4
a0d8
528b
4451
8693
605d
59b4
a8a4
ddf6
a6c4
9274
dc96
bcce
96a4
3b64
2782
6634
ab66
7267
5338
983f
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
2c7d
6020
a17b
9f64
6885
8572
8455
7796
ae5d
a67b
9fbe
5681
998a
9159
7f93
b84a
5f45
8adc
cbe0
c18e
5f57
bcbc
c1ba
4b93
309a
1540
9b36
c69c
505a
b95a
575f
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
5c85
608f
c19d
5da7
9499
5371
79ad
595a
8475
906a
818f
9786
92b1
627f
8393
9b4e
6463
cb69
c0a8
da44
44a7
8463
be8d
2d73
28a9
834e
6939
a699
409d
49a7
a35b
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
ce9d
c1cb
a39c
dd73
94a1
afb9
25b1
3a1f
9954
5b7f
a87d
cb9c
baaa
6b76
9494
7195
3f84
c6b2
2b71
cfc9
8fd0
6593
9466
2439
298b
e283
6733
aed0
ab7e
3b89
4ab3
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8a95
a13c
eb91
7eca
266b
3f94
4969
6838
c684
ab94
ba8a
a181
b08f
8e85
9594
c898
b2a3
23dc
3387
4769
78d2
3dcb
7f6f
31a0
1d65
7d57
6c2f
d899
8841
abdd
b547
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8e94
9582
9a93
9496
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9994
51d5
5589
3cb3
d2c3
9163
d092
45a5
9067
779b
3781
4127
b028
6373
4d9f
ba64
561c
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9394
d97c
20b5
ad7e
9336
37b9
62da
6262
b3b7
593b
6c89
594a
b844
a463
abed
2696
5548
9494
9794
9494
9494
94a9
9494
99a8
9494
9494
9794
9bd6
9494
949f
9494
ee95
9498
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
2d8b
be58
c9f2
59a7
a08d
9dd5
4149
479e
2468
8ad4
6545
b4a2
b24f
9cf0
1475
a626
9594
f394
9497
a2a3
94e7
9494
9bbb
9494
95b9
9694
a8ef
95dc
e097
95d2
9a94
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
5dbf
d595
ba7e
3f52
aa2d
bab7
d8cb
4084
6f92
9396
5a83
69c1
7293
5d59
1c22
9ad1
f294
9497
8abd
c4e9
8395
a3a1
8f6c
8d6e
8ba5
9162
8596
b1b1
9587
479f
d473
94a2
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9594
9293
a29f
8688
8a86
6b67
9668
a465
96b4
9494
9494
9494
d9ad
1c64
74e9
9687
b2a6
d5b2
b150
5b45
8f89
946c
927f
1666
7955
3528
135c
9851
a494
9695
338f
2f7d
5894
8ba4
7846
844c
4e7c
7d30
4e2f
a150
9e2b
2996
ce67
9499
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
3858
7a67
a32f
ccb2
7b7d
daed
516b
7957
2c1c
7c60
b43c
99dc
9494
9494
9494
d6c7
dca4
c649
d14b
522a
c65a
6b4a
73bb
5d7b
7290
8138
1f38
2c13
bea0
3880
9483
9494
63e7
963f
8c87
6bab
376a
59a6
8862
4a81
887c
4f64
4673
7f6d
864d
936b
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9987
c424
4a74
1264
7d85
77cf
51ae
8053
5359
817d
5f4b
99bb
9494
9494
9494
efbf
c6a5
34ed
3621
b27e
5bac
4b3d
4a90
4c35
5e9c
989a
3d69
3a51
85d5
2765
906c
9494
6e94
cb27
64c6
5e92
948a
5f9c
8a5c
6681
73a1
4a41
ac56
8f9b
9587
8437
98aa
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
c777
4e95
41d7
dc8c
5c3a
8b94
6b32
5d90
909b
9a22
6d91
98a3
9494
9494
9494
babe
819e
5d59
2a1d
c7cc
79b1
913c
922a
9aab
70a5
a3cd
9556
5f60
286d
502b
9054
9496
b2d9
3c7c
3971
4e9f
9983
7f33
8a62
82ab
666b
6617
654b
8038
4993
874c
9bb2
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
4048
2d5e
428d
d40e
4a7e
5dab
dd8c
39cc
9eb0
8f50
7fb8
9bae
9494
9494
9494
d0c2
766d
cc24
cba9
2c58
8e55
722f
916e
70a7
709a
47a4
915c
9157
5344
745a
daad
a8f3
9795
a28d
8aa0
93ad
988a
8e7a
8764
547c
4668
8b5f
4d80
5b22
be77
ae38
95a1
9494
9494
9494
7f7d
906c
7e9e
7b66
c5a0
9a5e
85a7
ac3e
87df
7e41
9492
9494
9494
9494
4ba2
b28e
b73e
6489
b3a4
6a9c
aaca
509f
7cab
8d9e
449c
9078
9494
9494
9494
babf
a13e
ba68
d165
285a
edbb
9362
b6b8
2e62
ab5a
216f
9471
9b54
9a63
55aa
984f
959d
7b94
9021
6ac5
7f91
687f
6f7e
7161
345a
357b
8c65
a098
8982
3b35
d877
abec
9496
9494
9494
6a61
7455
5fb4
4f38
948a
be52
77cc
5f43
9c60
959a
9494
9494
9494
9494
ccaa
78dc
596b
9264
bb5c
566d
88c8
7156
707f
918e
3970
7f3b
9493
9494
9494
c4bc
babe
3a77
9f39
88c1
b96d
848f
8b4e
8899
714c
5189
a1a0
7a48
7a72
33a2
da9f
96a8
9597
8184
8f80
8b9d
67a2
5d4d
7f88
458e
6768
5f7b
6498
6366
3932
7c32
9dad
9495
9494
9494
bbb8
7fb7
8aaf
587e
5188
9a99
a46b
7471
64ae
aabb
9496
9494
9494
9494
b137
b85d
88c1
a6c3
6e78
7cb0
5d9e
8767
31ad
b43e
7053
783e
9492
9494
9494
58ad
b88d
8bcb
8f3e
e3da
73a9
7c58
9a3e
cfbc
448a
6767
baa7
714d
6e40
275f
a63e
95a0
89a4
598e
927f
5d5a
9182
7579
958b
3faf
762c
8076
3964
856e
6384
ba7e
aad7
9496
9494
9494
9c61
c27e
9b92
51a2
3260
8d62
d4a4
af9f
b191
a1be
9495
9494
9494
9494
7191
ae7a
ad50
8ec8
66c1
dfa4
689e
b462
5499
746e
b943
9198
9494
9494
9494
b991
9f5f
4c45
a350
8c9a
7c7a
5e79
7059
aaba
78cb
6d43
a6b0
955d
984e
4350
ab68
c3a1
3da7
7e59
898f
9876
718c
3b45
8076
42a7
834c
6583
583c
6b8e
6c58
968a
979b
9494
9494
9494
5e84
b455
6d69
5e9e
707a
5138
718b
cbb4
d8c9
817f
9491
9494
9494
9494
849c
8e49
ab56
1c5b
a486
a393
7672
88bd
8c48
4e89
a61f
9cb6
9495
9494
9494
b2ab
6ea6
c14b
99a7
85aa
71a6
4a9e
5d6b
7f92
b0b7
9f6b
acc4
6f4b
bc84
7da7
8768
bd94
97af
2c66
5d6d
b488
427d
9e86
8e94
4793
9c88
7b96
2b48
8b6f
618b
8a2a
96a0
9494
9494
9494
90a3
986a
635f
9186
5a83
7b39
8e7d
79db
5977
8b6a
9493
9494
9494
9494
7448
688a
e198
49a5
3054
4f23
8f73
65af
a778
526c
9b4e
a0b4
9495
9494
9494
b2ae
c79e
5dd9
4a75
6542
8378
4877
3c49
7562
a59d
8361
81bd
792e
72ac
5350
967a
a597
ab9c
436f
8875
76b4
5135
8aa1
ac87
6f99
9991
4360
193c
5b59
7a61
9080
b3ca
9498
9494
9494
939d
98b1
6a8c
8267
7782
5843
b681
84a2
9b75
6b56
948e
9494
9494
9494
2c2a
5a74
3a2e
7283
514a
aa6d
9274
8a9c
b5a1
6278
7a5f
afc1
9498
9494
9494
568c
c460
b07c
8e67
cad6
4096
7155
906d
5e6e
436d
4a57
9070
5170
8672
8182
887a
9592
6e94
7673
4550
7b50
4469
4a6e
a169
7c93
5c5f
4d5f
8764
86a8
718b
8960
9599
9494
9494
9494
8294
6e65
a596
81a4
7587
3056
aa7b
6d92
9e8e
908e
9494
9494
9494
9494
668a
7b9c
a699
b18f
b0bd
77b6
813f
68be
a496
6955
533e
988e
9495
9494
9494
4b7f
bc80
c6aa
a5ad
a19e
7491
5175
a14e
8fa3
5472
6488
c484
6599
9396
435f
8446
969b
a1a8
7a71
5c80
8178
826e
7a92
778b
6682
3e57
7354
848a
ae97
8e9f
938d
9494
9494
9494
9494
7aa8
763d
a9a1
6492
567f
3752
a86a
596f
ac70
6d72
948c
9494
9494
9494
6282
4878
bc68
b5e4
5f61
7b73
8fa7
718c
a6b8
525c
5f55
7d61
9491
9494
9494
69af
6c84
a647
4885
4831
9899
85b7
8444
acb4
7cb3
a493
acc4
8564
9b9a
b1bc
9467
a5b8
85a0
8caa
5a82
6280
7a6d
896f
5a9b
796d
555d
846f
5281
a36c
3880
7e4b
9492
9494
9494
9494
94c8
8d64
8d8a
3f66
697a
5c5e
8d86
ae9c
94c4
7a65
9490
9494
9494
9494
5276
c58d
77c9
bd79
6dc9
3a2f
7295
a359
a8bd
8276
879b
968b
9495
9494
9494
7267
728e
7948
9d9a
3d74
2328
a760
787d
7e86
6d9b
9788
7d70
927d
8b65
8197
6b51
a4a2
b9c8
85a0
8f83
7990
4c54
4e3a
615f
9673
7e7f
8171
788e
9352
6589
7154
948e
9494
9494
9494
67a1
7157
807a
6e51
8ca7
9191
3669
bc7e
69c6
885e
9494
9494
9494
9494
99b2
9494
cea9
9a73
a2a4
70a4
6a6c
c19d
7a85
9b7c
7b95
7f6f
9490
9494
9494
a381
5d8e
8d73
8e75
8d5f
8076
9aa6
476f
7940
848c
99b3
854c
7bac
5e51
7655
c099
9dba
8294
8779
8f76
6f9c
7e74
5c6e
5b54
7c7c
7d6c
738c
7660
849b
4e68
9673
9497
9494
9494
9494
3354
6d3c
787e
735b
9d8e
74a0
3347
8982
685e
bab1
949d
9494
9494
9494
9365
748d
786a
535a
a08a
6b92
7c7b
a079
9b8c
6c66
7068
8c7f
9493
9494
9494
ab95
8dca
d594
b0ce
9a6c
98a4
8993
7b74
6054
7d80
9898
af8b
52a5
3944
ae5b
a79c
c3d6
9aa0
706e
666e
7768
6385
6c69
415e
4154
3124
6249
7f6d
6c9b
656a
7357
948e
9494
9494
9494
4970
6a5a
9c90
3060
9a58
8f9e
6769
a694
9793
7d84
948d
9494
9494
9494
6f54
c1ab
7bb1
a45d
bab5
b6aa
8a92
bbab
8895
8c5b
7f9c
a297
9498
9494
9494
c1b8
89a7
a9a3
86a4
c3a0
6db4
736d
c6a1
3d7a
8f84
4e67
734f
697c
5f50
687c
7958
b7a2
99ab
9693
838b
695e
6477
6774
5f5d
284c
502f
6d4b
7e8e
5751
8b7d
bb8e
9fbd
9494
9494
9494
93a0
8a8a
6e90
4739
b687
698f
a280
b4b1
8d83
8792
948f
9494
9494
9494
615b
697a
7771
9c65
7caa
7867
597b
4433
8e70
9986
a9b2
959b
9494
9494
9494
a891
becc
286a
994f
bfcf
9a8a
9bb1
bcaa
7787
9f85
2b6f
753c
5e7d
8b68
a4a0
848b
d9ba
afe4
8f87
7698
7c71
697c
8c7f
8989
6b7c
7b7b
5d52
8a81
6981
5151
8a6a
b1af
949c
9494
9494
7f9d
8071
6073
865c
a79b
768f
9e8b
9c9e
9190
9394
9494
9494
9494
9494
4750
2635
4f38
9355
a4d0
514b
6858
9680
8e8b
9cbc
a97d
a5bb
9497
9494
9494
4c63
7c7a
996a
9fa4
86a9
8864
88a1
b598
7b8a
a380
3c76
af73
6696
494c
5e43
7861
9c9c
9695
a0a4
9ba7
5a8f
6752
7473
6568
7565
557a
704c
7683
786f
6878
8c53
a3b8
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
7657
97be
4d46
405e
7e32
6293
7860
b8a6
8e9d
919e
7f6d
a2a3
9497
9494
9494
7e72
8d80
2b75
765f
684b
4b6a
a55c
b3b9
6d9c
7270
5453
958f
8a76
688c
4a5c
7b4d
a6a1
7999
565f
9261
65a6
4e41
6055
515e
4941
6253
6d71
7f74
9780
769e
9760
a3ba
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9b8f
6d79
bd8e
aad5
5f60
ba98
74aa
8e6a
7a90
8a81
8271
7684
9488
9494
9494
9a85
89a8
6176
7263
575b
7557
ae93
7f94
9588
2e78
7328
a4ba
4f67
6e59
4871
7544
9491
6994
4442
7f5f
5f89
5939
5b65
6571
6153
7376
8768
6485
9272
acab
546c
c4a1
94a5
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8694
8578
a4b7
3255
845a
908e
5e67
4a57
9c66
7aac
7e55
758a
9486
9494
9494
968a
7c9d
998c
897c
9a95
a6ae
aaa0
9597
6676
5d76
8c56
a9cb
324e
8b55
858a
acaa
9499
9c94
4672
5c46
818b
6e5f
7176
7173
8275
5f7a
6c60
6a63
a992
979b
a094
a1ae
9495
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
849e
8177
b2a1
8fc1
524e
9890
5062
6150
625d
7071
8b72
6e83
9483
9494
9494
b39f
9cc9
8369
bab6
bab4
839c
9ca4
7271
365b
5e40
8d81
6c8d
3535
7363
7a7a
6459
9689
b2a9
789f
7365
667a
4842
515e
7d57
5979
6950
7985
826e
a991
adbf
c1b3
b9be
94a2
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
8c68
6b85
9176
749f
4b38
c19b
7096
9e79
62a1
6445
b792
5a89
947a
9494
9494
8aa1
787d
9571
79a3
837e
6d63
ba9a
90b4
566d
6958
8d85
7780
7570
8985
8f8c
a389
c8ce
b3bd
7696
2d45
503e
3949
5745
605e
595b
6d6a
7363
616e
7c6c
9e92
6a7d
9e91
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
7f69
a18e
e5c8
b5eb
4c50
8da0
8c5a
a9b2
b9c2
7184
917b
7085
9483
9494
9494
9296
918f
9492
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
a794
bbc4
c4ba
94aa
988d
a2a3
5784
595c
554f
5f54
7279
695e
6f68
968c
6a80
6f62
9489
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
6871
736b
5759
5c75
4f2a
8b9f
8e6e
a998
b1be
5980
7766
5a63
947d
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9694
9698
c0ac
5498
2428
5235
7865
7485
937e
7987
8983
a394
a094
babd
9db0
a08e
a3b2
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
7a44
bab6
a1a1
7a92
4c75
5943
735a
7781
4666
8258
6f86
4047
9474
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9794
b9ab
a3a6
cfc5
a7b6
969e
9b97
999a
9497
a29b
b3a8
afb1
d4be
abcd
b7a1
abc4
a19b
949b
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
7048
b6a9
c4be
bac6
8c94
7982
d1b0
73a1
7176
8c7f
3a63
3b2c
9471
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
b2a2
beb8
94ac
9d94
a6ab
a39f
a2a0
9da6
a099
aaa5
99a2
bcaa
9fb1
a599
bdb9
ced1
94a5
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
a589
91ba
5652
c695
b2c4
8991
8c96
8982
9ba5
446d
5a3b
6a67
9484
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9795
9698
9494
a294
bcbd
95a1
9e94
9fa8
a099
949b
9494
9b97
9699
9695
9898
9596
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
9494
