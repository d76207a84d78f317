0a501ab1
ed58eb15
feeb0e82
e558030f
faa1fcdd
04870d6c
1fcc3b2e
cf620780
09c9f14f
090cfcb5
eb01f7b5
1006f56e
d0c2eb1f
283801eb
e0e11cc7
eb560d40
ff3eea59
0b231722
f3f9ee00
0050f744
ea250d2b
fd5a0425
1ff8e38b
079d0a64
0cecfc05
0bd6f371
041cf735
09e4d909
07521fe6
e1022d15
eb7a0633
e1f12436
f0e4f008
dbef2ca7
f05a0de6
ecffc87d
f7e60854
ed480620
058d01ef
f5f1076e
0bcaf1e9
1ebbf22d
110cfa91
ede7f903
f9f9ff2b
fa452dd7
12ce06d5
0ce7ce89
2e091cd7
0ff41617
027efd4d
fdf3122a
090204c8
1bd50579
02fee86e
e76fc6d2
e85ffec1
0328fe0a
08e81c03
bd67e881
d95fed2e
075b13a1
068efacb
e6a5ec40
0d3300af
064cf672
fb64232c
f8ab1228
fff6fe7c
f819453b
038b0dcc
df20d8e6
0d881004
0b961264
f5c31379
d8f5ee55
1dcd023a
08cc141a
fe14dae6
de310d27
18c01ba1
0abef7d9
1332ed3e
02fceef9
0c760ac4
19e7f634
f0d71187
dfa300ab
0d7bf055
eaf327c5
2ed2155e
e461f1eb
0d9c062f
ecf7fbd3
f1fb0e55
0eef1dac
fe1df1a0
05693a81
f1341cc8
0e40eba5
e76b1d38
fbd8e84a
07450ac0
e64a1173
022bfd90
03dbe01f
0cf5f87a
eff40080
30fe0089
f99aed90
ecd7fb47
e8b725fb
f79af864
cd50e371
085c12a8
0bc9037a
14870a7a
f2e0f019
36b6d6d9
efb71780
f7d8f18c
11ad0f43
11fafed4
e03f0532
0424e864
01bb3aa7
f89b134c
e514f204
ea58e8c5
f1f4f704
0d58f995
df4ae0f7
08aff9f6
016dfb53
fbf82b2b
1044e2a1
f2e10282
f87c0c0f
e3db11d7
ffb803f4
dce9f634
f04c019d
fad10f7a
e3e602be
0df72ad5
020004a3
112e0be4
0bddfb63
05d0ee05
e570ff19
ea550d46
0b8efb8f
1eadf978
f8ab24e2
efd502c8
fc50e040
1d2912f8
fa31f167
e0a2320f
ee3d1db8
fb90f8ed
0390f120
efbc1bd1
d4712f8d
f3c6ebcb
fb78089b
0776eb2c
dfa707d6
eaef0cc4
114c1cc6
188e13ac
fbf4186d
e20b0a3f
ea05fea3
c47f0a12
0ee9053f
e822d979
ec1b09fd
dd82f3e6
0a201309
ec261646
e1fff02b
f2a20381
38c10044
d6bc01c5
37ca0962
11c01164
fe7be1d7
f6edf17e
cda71c70
04cb09b8
f3d5115b
16cbe6f4
0da411fa
f97c0239
0ab7fb19
1bca0e4c
f25c1c97
10a7f44e
2441d370
de6eee97
f75be3cd
f19f06e2
15291275
15353309
f7790ba7
16ae2e60
fe41fe2d
05fd2af5
e32f3d98
0d97f252
e1e7fe0b
dd92f74e
2e8a16d1
ebfe0aa0
2282ee0d
e7f1f7b4
08c602c9
12af32bb
03661484
035309d8
125e11c3
0ca1fc36
fbb01599
f34f0f58
e8d11677
c7bad96f
f87ddb1a
1cd92b43
0854ed86
f9ae0521
0fbbf556
e92ef897
f81fe824
12831547
f39be310
f921a825
d4a3e646
18fbbaa6
fad03b22
1aa00c23
f25cddeb
102a0e72
060f03e9
f278f613
dcf1fc5e
1d971d81
1c34ebe7
fbef146f
01e7e9de
1c7fea80
2b8a08c4
0945173f
f9dbfa6a
eef60ba0
fa190d76
0a37db9c
061f0e57
1d2afc22
01c7cfd3
0f2b10a8
0e4f05c0
0064228b
f5d80480
f49a04c9
f9f90039
de1908d5
0bbdda54
1fe7f218
18da0690
e2cb1632
11f7dbec
15c9097c
18660333
fc31c6a9
07b905ba
efb102c9
2fc01492
f812e9e7
fac20e26
eee0ff33
213a098d
f98bfe93
1575ef5e
17111ab6
1158ed7a
f4e71fad
e9030a06
07fd0dec
cc87243c
1029fdc3
d9bef276
16812dfe
00beea5f
e4f2f412
0cb110a9
0596d3be
051af2fb
fab4f6f7
32fc0494
d904cb61
fc9901bf
fad91259
04c3e415
e3651e10
2198f38a
0de8e001
2a341f75
02dce5d8
fe8cf45f
e3b0fca0
43e81435
0117f966
0db821d0
f2a724b7
0025f709
02cefa39
f8d2fa9c
ec77e67d
19d7122e
2b19f438
f6c115a5
0c990b9d
212ffede
22720266
1767056e
20750cce
0559dfd4
f1fc0098
0f2f0dd4
e4b00945
0104f726
e8460b56
214a2a85
ec800136
00a411aa
0524d615
eece1331
e6a616ee
08ea19c4
efb628ce
114ce994
e9c0d784
0ccbe872
0e56db0f
11230454
fc78fc1e
f82f2c5e
03f9d5f3
0b13273f
de20f2c6
0799f158
f44507c9
037129f7
f1a40875
fe1df4ad
e2bffea8
fa611e9c
d2b6d2c0
062b0148
0030efdc
253307d2
03da014e
f531fb7f
1b97fcda
018cedec
f3591315
227eec30
d60adff6
f733dd93
296228d7
05c51078
04faf4ae
0ff40417
ecb5050a
19e2fd47
ea181ae1
eb1f10a3
ecb8f41b
0f5104c0
1482e4a1
0724f4f0
01fe058a
e8962248
de09ffa4
e701e7aa
1d0b4db7
eeddf125
0485f1ef
0b4c1483
fca0dddf
e2b611fc
ea6ade0d
039be702
f62901d9
efdf1a0c
09cffdb5
fa58068d
18caff03
f5c9287e
178eee06
00e3fb01
fa0ee556
f1a11dcb
08971c03
f1d00687
ec81f3ea
eb6fd1f3
2772f4de
f805f2c6
05e12671
e72819ae
1631f2ca
278d026c
0b14df9d
1364f0d4
f0fdffe3
f4e8f10e
eb6709fd
0978d5b8
0b31fade
dfdb0bf0
0e840f01
fd3eebbd
f5b7f818
1b5b2609
078cffdb
0513022d
eef2134b
fefdd7aa
f936e966
1a0ff30e
d96e0236
24022132
f03ef909
f53e0b04
13aa22c6
01b5fbca
1e6be747
1a71fffb
d17a0600
f118ddec
12eb2181
fcf1019b
259edb80
e3260df9
02bae90b
ff44fc54
0af41182
2c1affd8
04b3073a
18510642
056519cb
fcc6fa32
ee7e0ae7
f46d0f0d
088eed15
025c1b94
0cbe0b30
f03cff41
e4522c9c
1078fa46
ef510f95
05a901a7
cee52852
1e5e0784
028deca3
f2240580
f70a00d5
155d0e7e
1aee190f
fef2e899
cdcee8c7
e858e23c
0358f1f1
1b93040d
f76cf4c0
2b35090d
08b2f366
fcfcebf2
e50e2753
0b8cfd9e
20aefe5b
ff2ef243
0a9a1e4b
13c60021
06d40f84
d8f51123
ece900d4
0fb20f52
e6c6088c
fe9debac
14b7253e
f72b26db
068ce34c
fe2be694
146f013c
1901fcdc
030ff0e0
df00fb03
0fd8f252
0ba508bd
085202e9
f82c1d54
0cdec377
0ef908c5
facefcdc
1edaf661
049ce36d
0e34de6f
f8bdf22f
0d72399e
b04be276
f8170320
04591957
2387ff1d
dcfee7d6
d3f9fe9d
0507df6e
26fb0e1f
069d0dec
fb41151a
04cc1113
1c70fbd1
2f9003d7
22cbf9be
154808fd
ed6eed22
31850f82
dfb41865
122afc0b
04deef99
fd3bcb6e
f50af8d9
f259eb26
0f92e3d2
fb40033b
d6c518d6
e66af61f
0e09f3f3
19db02e9
f9f817b5
12360dfe
f56c149a
eee7ff26
0a8010fa
1a8a14a0
e843fc90
23f8f425
fa672cdb
e0f803ba
f03bf825
2188031b
0a3414e2
f152f1a9
0ff0ea10
02a3d129
eb6d0d9a
e2cc354f
192416ba
0fb9fcc4
f21cfe6a
035b202a
128018ef
e1bff14b
c5300b1d
109bf204
17b40f28
e249feb6
f991055f
22e1f626
08110392
1068d10f
c731feee
e3683e3e
00b6e383
0594e6b0
11dc0008
f5fbf963
11a0ee21
012504a7
edf306af
28600e7f
0cc007ac
034cff6d
132a08e1
f963204f
fa790a58
e94ad63a
fe5014f2
1251e11a
04f3eb4d
2dca0ceb
f299f9dc
2bb50e2a
fbb70c38
18a30641
f4d5f320
ec52fefd
e693de90
e07b2a84
05d1f0ae
17833d05
0195f4d3
1297fb10
16e10add
1a5d0853
18ac22f3
fc1af227
0ce700fe
feb2fba5
00ddd5f8
fccbfda7
09280f99
0337f086
ec85f749
dbdb228e
f73816e4
08dbf24e
f85e19b2
e692f90c
190dea9a
c898e15e
15b4fbc3
e00b23e7
0ed619cc
ef1b0e6b
265e055f
ea01fcd8
051e3d0f
2cbd29f1
00ec2dfc
09ae0603
1299051c
1b410379
f31f18e2
083b0226
13d1fe11
0c1eed8a
fe5301d0
17a8eb8e
e863016c
ecde1b3e
09cce5dd
e9acdc6f
05230e0a
deab05f9
fdc3edc6
d35cfa5e
02910a7c
f6da01d2
18431f49
dc6b181f
f867e835
e82611ee
fbdaed2d
0773ea4b
0b2afeb2
f7792378
28d1faee
e65cfe5d
0555e6ee
fae6eed5
c859f5e1
05110e78
fa50f59e
e184066f
1c97e2b3
1fd921e6
0f48056d
f0270d2a
f1710bd2
15fc094a
3ae4e75d
ff6c18d2
d671dead
dc0d2f81
08a41cad
ff08dc14
0fe2fe31
19311de5
01421e0d
0b4a2225
fce91423
28a61d5a
08ec2408
126e104c
eba0241f
caf0f8a9
f0d41f96
f47c2552
f6aefb32
04c5fb4c
e3d5eb89
ead7f8c2
08c8f50a
0497f25d
1ea906c5
fa26cfa6
0e9ef5db
0736219a
1c13f376
f6aa13ed
0a8c0c6b
e37fd042
1e9f0b6f
11802b1f
f2701755
ea05f971
17a5ef80
2887edb1
