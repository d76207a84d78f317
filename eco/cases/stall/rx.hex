0f7dec55
023be5df
0010dee8
d59523b9
1ed1e32e
ea6301a1
f869f185
0803fc40
f7d90ddf
02c6f042
f83cc300
ec8c0f04
dde7f2a8
d458eddd
ffa6f74b
e80b3e3d
ffab1774
fed3139d
e1b71c5d
fd7df06e
26cf0f12
f843f4a1
1374df19
dd60f4f3
f3eafe81
c671fe74
1e94097e
fe09ea04
e6a1ffe5
05d1fa50
f80d0c48
ff9e029b
1ff41452
fa88efa2
0f4e0a41
fda6f727
d962e75f
0f65c9b8
f04bfcd3
fd2eeb30
dffaec60
0e891ddb
1004f656
1482354c
26c84477
02c3fb4c
ff23f4c3
07e6f038
f75bdce7
0b95df7f
fb46f5c0
0df7014c
0674e88a
0bdce1f2
fa2701fc
e2c406c6
f74bf05a
f613f84b
f2d2efa0
ea980559
0533f8ff
0525ec9f
e282e007
dd19de14
08672277
f7950fd6
08381241
1f161946
1c54ee72
0b8d2455
2a5c2666
eedce5c5
0dcde2e1
241ef93a
eaa7c7b8
17f00c93
35f10764
1639f674
efc9efa6
06c71a9e
009202e1
005e099d
f9ecf142
f4cd133d
fc0e255d
f1d5eb93
070ae42e
e3aaff64
eebae788
1e6df779
df5c0778
e4ff1f32
df5beb64
e74a04f9
f31ce5ed
f3762aee
0107fe4d
18140d58
06d51769
0372f7b7
15610897
f433fa9e
14270822
d676ea6d
252af794
d877ec3d
ead60110
1114f368
e9cdf067
e5e1ec87
0822049a
2784ecb3
138efebf
01eddf3a
debdef3b
eb5208c5
019ef8ff
e4ea0b21
3101f4e1
da99008d
fbbeee24
f4ceeef4
e397f68a
ea49f1ee
ee02ecdd
e98e1c33
043deff3
c9ab03f5
12a10cb4
fe352246
f21ff7e0
2eb41c32
d1e12178
197103f0
205aec84
06bee80b
0587ea22
0dd9f9f4
13450d17
0642ef6e
e203e0eb
0127d2e4
1cabf8b0
f45c1b08
0214f946
0cc4fc78
ecccee16
0de20675
1fcf1934
06fd0538
058a2049
dcbf1c20
daff11f7
fbaf1b67
1b5effa9
08f814bf
e84f006e
20ebf93c
faadf5e0
e89210d5
0de2e100
1fb4e73d
ec271cc2
114c22b5
f1842534
e51bfee1
00be07ed
fafee0e4
1ace1035
f3630930
2b62f514
f162f577
0511f1ed
ff40060e
f3d4eb57
0d08f3d7
fc26098f
e2ccfb90
058cf251
fc6a0332
d50d02ce
0438f71e
e49a099a
f8dd01c5
29412e0d
0248195c
0a111f65
005df4f6
147610e2
fa49e838
1c4deb48
16f4fd91
fe69e6bb
e55d318e
11791b36
d641f693
052af04b
ed84d751
04dbf80a
20ef057c
ea3c1019
185bfc08
08780b6a
1044dc7b
25df0df9
f93df98b
f461f341
1aceee9f
f4482d83
ec2616ec
fe391d66
07f0ece7
e370fb09
0f0421e0
07c7d708
bd7c03c2
e8950164
d599d35f
ff5703e9
f3b815a6
f1280812
f4e61732
16e40f9b
01f4ef09
03cd0715
e9e905d1
e06cf68e
000edbf6
1b66fba2
278dd5a0
f5eed976
01d3ea77
f988fa85
f94f02cb
05bf17d2
2f52e3b0
ed3edbea
f641ef36
1303f6fb
20abfc83
0c031c17
f03ee68f
e0b81040
07e4d495
1505fc22
05800e15
e9490df8
0518fccf
ed82d7e4
ef5df07e
ed25f3dd
050aeaaf
f2cb0810
f653ee73
1131e76c
0c52033a
fa93fdae
f958eee0
0891ed90
e7e4e43f
1aee1839
fae3206d
066004e5
f048dd23
f6631047
fabaee6f
11991016
dd79f173
0b5ff92f
12e525ff
055114c1
189dfa6f
07471f1d
fd94f4ec
f16af141
20060186
f793c4b7
0a4df600
04292671
0537f4bd
fcd2dea3
e28b13cc
071b02ec
162f1670
f676f30b
ec24151f
f62504eb
fb36341f
01b0166f
025911b0
1c7412eb
e23e08f5
03ad0572
ec210738
1a6ffed3
fb042008
117fe6fc
019ee9f1
d841ebe9
09c519cb
eca7fb4a
134202f2
101310e3
ebac18b9
eed30df0
fc25e11b
ceb52fae
e4f3e04a
09da1933
021ffe1b
f632e706
1a31fe6b
08ad4433
1ef6f1f6
ee3a04af
13ddf618
e692114b
0e5d0c0c
0dcf024a
f73905ad
e663fb12
08a02288
f68dfd4b
ff53fe89
21991354
0274f0e0
e2e0f469
d5effbf8
0a8ce685
f7c505d9
168f1386
fdbfffa1
ecfce67d
020d14b7
0572fb5d
fe0c132c
f8791456
20bcff27
fd320615
0606f250
0b29174d
08af0059
04b8357b
0bc8f320
1559f916
03d40629
06d7f204
07953961
e1e61758
0d40f8db
21f1103e
c0fcfa67
276bd704
f74e0112
1df1132b
ea8bed97
09c90192
e42a2bcb
0308ee7f
f8370a3f
f4961833
ce760d0b
0e6b207f
0d72e080
f92cf9f3
ecefe5a8
f4471ff1
d6b0002d
0359fb3e
0476f8f2
0026fd4b
1ec80306
ee82f983
efc90611
1b74f622
0cc61059
098bdcb5
0780fb59
0521f2f1
fcb4feb4
31b90c53
ef04fcdf
cf770f95
14350af0
dda6dfb0
07b80c29
07b91cf1
0d87eefc
fe3f009d
f31dfa1c
e8b80d59
1b9c0b0d
00ad1fae
e5acf370
099fc7e8
0f0725f8
f95bfe24
069a1731
2442f2b4
065921f5
28f02194
0caff889
202118ce
1f30ef17
f6ad32ff
152cf59b
247ffb47
fe6e2aaa
03381484
f74efa78
f49a1938
e00e1b01
0354064d
02f504e6
06d80aec
3819fef1
fb85161b
f1210028
05a8ee9f
ed63f3f4
f51c0894
3864fbe9
ecaf07c6
cfc90d22
03b80892
e1140343
dabddc07
f189fcdd
187f123b
2104125c
ee4e3938
16ba067e
087206e3
f4340fc5
1290f8e0
fbeb02a2
ede6f96b
f65dfff1
f41d0a19
090836f0
f455f5ac
08a11f7e
eb9eff80
fd0be604
1c7e0085
04a51308
1c0afa0a
0faa11d6
f7c62a28
e61b1a17
0e6b0321
15df1458
0224e88f
ee5604df
fef91827
12e31797
1bc5f52f
0257f899
f4ec13de
ed740045
0aa0f888
1bd8dcec
0d271562
e0ba0a27
fb1e16d6
e731f1cb
1b68fdc6
00690e24
21fd1def
e7d82ef2
edae0702
e1d4f4fe
1a9a2031
f1ac1d6d
f6bb08b7
f7eb287f
f067f5c0
c9fd2687
fba3f403
0f03efbf
117d0fdf
f7f4dfba
f090fa07
e38713fa
23ccf83c
32eff5d4
dfc0f9d7
f4050987
02e90310
deb1fb9b
242ceb74
ed011c9b
26a8f7b1
02cee2e8
05f4ef33
113cfa4c
f344160a
1a920f63
e6641b48
f7c1f30a
f021f8c6
e70e06df
0272fbb4
1127e73c
1501e1e9
d04f1cf1
1073182a
fadc1776
1de508ff
0eb8ec22
095a1d12
e5b30f31
fb150526
02caf9fd
e67510d6
dee6f0ab
fdc00b05
db9c11d7
fecb17a1
0f561ff9
f3d706f5
17f6326a
26c1f20a
d35d0444
f754ebcb
f835ff29
13ec0ed5
f03515b5
04e80131
ff9630fc
0553fc3c
2b15dc30
e104dfec
fb78fcec
df6510a9
25fe112f
d1761126
2188e7cd
ebbed693
eab1f1a0
f339f577
0f870a39
fce0f271
fa5c0db3
0955d45f
05a4e779
04bd1a77
0a580ac7
05c2ff5b
0e142a4a
df3df795
043edbfd
2fa70130
f1d70c68
ff44fa99
174f019b
f9f3f669
ec4538c0
2c720ee6
01e20266
ea5f1d1c
fb23f063
121202e3
01f6ffef
e9c7f037
faf8defa
07c7fa47
13a609b1
06c9dfad
03ebf8c1
193e18cf
f9f3f5a4
ffc80961
e3620d45
f4c9f2bf
013df89b
fefa03cd
e2f9fc7d
05ea0b4a
15230c1f
0719f334
ea41fbcb
f944f3c3
03e609fd
e66414e2
1b980449
f00d0122
fcc5e9b5
10d7e4a2
f5c21d14
0258fda2
de0e12a3
fd081aed
f2c408ad
d035d3f0
0ebbfba6
0a141a6a
11a0122f
cfeb00d6
fc6bfc18
0ff0e8b6
00e202a3
14b1fd80
efecdab3
ee6a0e80
