1db2f437
0456fe23
f317fb5d
07e9028a
1dece89a
ef2afc37
1eede42f
04ea1220
f82cfafa
1509b55f
f7a4fc24
0946ef7c
f328fa83
f4dcdaa6
00eff2b2
febf10cc
fe96dddc
07e907a3
05dd0e50
f96207c5
0d1afd7c
f157f5fc
04fbf809
37b0d221
0cdb1659
f225fd34
01ecff1c
2b381397
052742b0
0e6e0825
054f0c50
200c0b38
07cf35ed
05a7d1b8
fb9a216d
f8a205c9
2bfaf4bf
eeb2f98f
0eeafd25
d581f7b9
2b7f1716
f647ff19
fd4e1f0f
ff7e003a
003a108b
189420f2
f6d13000
f24dfd33
ff290b0b
216303fb
083bce61
0747275a
15a90d77
1e9de5f3
1220051f
14f0fac2
2846135a
e5850808
f1c9e8a2
e827e98e
fb3e1f05
e98b1878
1630d88c
e3620a8f
1a34eab7
1002fe24
fbff272f
ecaeffff
e97b099c
f61209df
fc3802a0
e6130505
f53102e8
17fe0438
f4053368
f6001461
1aaeed51
10c9f1bf
0f3deb9e
f1a51aaa
edc4fff6
058b0261
10a9eb5b
079ff8c2
d718f207
dbe91496
0a73ea2e
05dfe63b
e4c92866
15ec1596
15350aec
d65706aa
0745f566
d8cbe8d4
0fb1ef7b
f4c9ff56
e633f6fa
e93df1ba
f4890193
203d16c7
1b81f8c4
d653f244
f7992c9a
0bdfdcef
1e1a1590
f45d054f
207e0c5b
06a511af
25b1f3af
f0ee02f3
09180f4f
02e0e9ea
fbc9ed85
e98d12c7
f5b419a4
fe4df3ab
2e7a06be
e5f30cfa
fc12f961
07fffc8c
e4e0e8b4
0e6919d3
f9b60574
106b0089
16e604a4
025d1c92
e1c6068d
f9fdf338
f825e85d
cb2af5bb
fa67127f
14def944
15fcec33
f43d202b
084e235e
13890740
f4e601f6
2566f475
0cfde179
ee38db78
0cbbf8b2
03c2f94c
0367105d
f40d0229
fb7914cf
de234379
1ba40810
dda53901
cdabe594
f6071090
0a5400c8
ec7ecf0b
f2bff7ca
c680f35b
00f81162
0c26251c
ed3f05e4
1213fb02
270ad074
077df292
119bf38f
0f6ef876
116fe9aa
241b2712
051bfcdc
00081d08
e654fb5b
052dda04
0dfb07af
1485fc11
0ba60265
cc01eb59
18f8e51b
2d9ee2e6
019edf37
054b00a0
057ef3f2
f7f90fbd
dc57f738
0989fb2c
0f030916
ea5617d5
ea951c71
fa57f5a5
ff95e31b
ee92f78f
24db223f
fbfa06b8
07a50206
f4b01779
06f30582
f031f18b
1ee317ce
0e580cb8
e7cdec57
ddaccd4d
0327ddd5
fb1ffc38
ee7af316
ea72ed88
3e010436
ffddfd6e
ee280bad
f99de215
fe951e62
ead51622
cfdaeda3
ed6d1551
f4320757
f4abf65a
d446fa1f
16f902cf
04b20641
02f8f1cd
ecdff658
1189eff3
fa881d90
11ec07a1
fcee1c76
34c5ead3
383af9e0
0160072d
292e285f
fc5ff922
ea83d53c
19ca2557
e805f867
e5fe1def
f79b1104
0cb801a1
ed211986
0b22ef07
0b120d36
0bfc075b
13a8db31
01d9f311
2b5f1956
0b42ff09
ef020bc9
e73ed415
f4bcf366
098f2642
0613ed87
f929fcb3
0e17f664
ddbc0fe3
0740f994
fefb09cb
db12f358
f4ff07da
f20ce545
0705f8b1
e65ef82e
0477edd6
06261050
1e0cfc2e
e9330c6d
17b40985
dfaa1b19
0853fdce
f297084c
0b7fd91c
ef15ed1c
429ae395
0a0c2157
1ba4f6d5
0ccf1847
fd82275c
02bfe037
da990418
f6e10081
fd89f112
ffebd491
f16e0551
2a2cfe12
f30903ba
f42ecdb5
05790836
f16ef058
ed861320
435ffcdd
1f0d1977
f3ade0e9
ddfe1298
1fddf2ac
02b4c219
005b0b54
e79df481
26ccf34b
1028e9f4
f89ded80
f9c30966
1799fcdd
12a700da
0ed3f404
fd4803ad
2859fa7b
e34a1a1b
f41aea8c
099b0e16
c139dfa6
0db4ebac
1cfeed6b
06b0f223
00ab22e2
f6fc0f78
e59de874
e38cf28d
fddc10e1
2058d4aa
1b19155f
0deff881
ff86fa44
ff9105fa
fbb32a5b
1275f717
1a69fbcb
03190cd0
f9480984
01a801d9
1d6af295
2a19ea4d
07e2f3ec
d13d05f6
11d703a9
c3d2e483
1185e6e5
1cbdf926
dbb6f699
1dd8f70d
077dfbc7
ec403a17
2c2af960
17370687
f6dd14c2
d664091c
09db1662
e8c60788
ea9832fd
dfd30b54
fe351fdf
06caf2eb
f470e8f4
e8ecf313
1044e570
f001f1bc
090dfb44
dd9713d8
2a97ed0a
e94c2cdb
ea5ce726
195c20d9
18fd0080
e97a33e1
03c9e4df
f3b62d15
2c130304
f170f794
1efd0a18
09c72408
2b69f23c
0c31ee9e
0f54349b
eb1cf040
d014092a
ed3bf352
338cea25
1b130ee1
ec6efd67
ed0ef095
f27d0254
2364f46c
2dedeec1
09080322
fa9805bf
f97e1314
02032f36
010a01da
062f21e4
0a15224b
050401dd
12f1f6bf
342d1d8a
18cc2fae
069d1df4
e1fe0816
e0d8d3ac
0a82e257
021d06df
06dc0fa3
fac3e955
0eb4e467
05742af4
e1771d7b
dcc01ad9
0fb1e9f1
0d10112d
22ee0009
eb7e1253
e4232548
ea03fdd7
1bd215c6
0576fc47
0b941417
056ff7c0
0158054f
f3ff13b5
1e61faa2
f4170c56
f3c81dcc
101e0199
16fa19e8
13071043
dfb1f3fe
07030775
0086fbf4
08cafa7d
f0eee7aa
00f0e52c
31a9fc56
1a220590
f6a7fca4
1d7a10c9
13f8eee3
e5e3f598
01130443
fbeecbff
0134e0f4
df3bf8c9
03e1169e
0d6f21cb
e9a6f65c
d8740738
f6840dec
fa2a0136
0d8cf1f5
07e9eb1c
10b519e7
f89a115a
00b0f962
f9a1f3f8
227fef4f
ef0b077a
187301a0
f7a9f4f3
d7cdf96c
fa3ffebe
10ac09f5
07a507e1
291eec2f
ecb8f98c
16c40b40
fc851770
10e01807
f3be051b
22eaf89e
f4c6ff95
f8be03da
0b0e2805
f76af973
1696f2f5
17ae2142
ec740438
248418ee
1f02ec6e
1682135c
f2501749
fb54f325
06c1fe93
29cc0566
e220f868
12201f47
dbe4ed1b
04f80e11
f8d60478
03850b02
2183090c
fa49eb3e
06f10d4e
fd6cc523
0ee50f78
1d2cd507
cb0f017d
2bd40787
21b1e59c
ff30f618
0e240e6b
df1a1f19
23dbf4c2
f42d117c
0ee7f81f
ef29e46c
dd300cd0
ef77e679
18c0135a
05eb1444
0e7ae4f5
f43de68e
ff060a89
fb2900c8
fbeeee16
ec290d95
2359093a
e614f036
fc53fe26
1443f31e
08b8fd44
f4b506ca
ebcf23c7
02e4d548
fbd9ff9e
e375eb58
e0a733f7
fc78dd1f
0eb5ed20
1d94f20a
f7f70194
0d2bfbc8
0ef8ed65
f946f297
1622e854
eea6da8f
16c9fe1a
f426eb5a
ec3bf99a
fed8f33f
d7afeb5c
177bf640
ea951992
f10de5ed
19e0f6af
f426ffbf
f95ddf2a
f56904ec
0868f118
eec0f1a1
0f3e1ca1
0131efc4
ffd101fa
0731f621
0baf0a5e
fadfea1d
e523081e
22edfe5a
fbc10562
f51328b3
ff8b03be
05862699
0227f77a
f5e5eec9
fd591a34
ec2afcac
fbf6d988
f73b21b6
13dbecbc
fdb92f1d
12cae5d1
ed5c0f4a
eabc0e7b
0c500d31
01170961
e968f836
37b500a4
fc1f10e8
fac5ecbe
0527e5eb
0546158f
e5681e98
193ef2e7
0cbbdfd6
0382fa34
09e810c1
dc870315
0a32e97b
e6afe28f
f51f1d9f
f19b1231
00e40994
103d0ca5
f7f10e1f
25e20ff8
fabf0a4a
ed0c2cfb
0107eb9c
edc6e79d
f9d2f20a
f4ef1773
0b2ffec8
0bb7e38b
f5161223
fbdb3074
26cce33b
135cf9df
e7ee1ec0
157cee34
e51dda93
1364defc
fb01fa40
fd670ae7
01842fb9
fdab19b6
0092f5c8
fd631290
fc3f163b
e65bf1cd
faccdc5b
e97dfcc7
fcbaedd7
1bac046d
0238ec20
f3532026
dfedf080
fc1a0fd4
f2f5ff28
088eeaa8
06fb04f9
dea9f393
fb17efa2
f8caeea7
0e33ee7d
faf016f3
e9dd1f98
ff220166
1b790e75
00d2eb8f
0674fbfe
ed05eb0f
fc35fbab
008117e2
240cf662
e73ef434
ea0cf431
04fc2cca
0261dc90
0234f07e
0e7b0430
1d99fca3
1527da45
0cba2574
09d7d68c
1143f41a
e9b50b38
f704f331
3799f8e0
f9c1f8c6
024f0010
032de6bf
df93fe5a
fd181eb3
2f83d92b
20582a21
e893fa8b
02c0f625
f8eb0e85
e8d2e0e0
f7f6f5f2
1067fdb4
057d17e2
fc971085
f449ec6d
1e71f7df
2498f92d
2011ea7d
ebae02e8
e5b104c1
f5b209aa
12300564
ff1e12b1
f30efa7d
064f213c
00ed0203
cab00d3d
ffeaf323
014f00cc
f869fe42
18c60775
bef52b44
fb25cf36
db8c0024
0649f948
245df40b
e2763166
0451e28b
05d50c67
d90a1a4c
f57bf2f2
06f804d3
dcd9ec65
17d20213
0c441ec4
15461719
f1c1ea6d
e267153f
fe06eddf
d8871a40
103b0f2b
059f0306
d35d0936
0dfed446
1815dc8c
049b0b97
f0b40e4a
002ef76e
1ec1edd1
fafc03b1
09382a80
1a43fcb6
ee64e6eb
0ac0e8de
08d30c5f
eb251155
dd3ed0cc
f4340d6b
06c91bdf
fc71f37a
0fb3f933
d7a103d9
11bfe1aa
063c023d
dec000f5
1d8efc06
e7d9ee49
458a3742
f8f3e58c
066efb8a
eee10504
fd6d0b75
1d4e04d2
058b0d4d
e95e0d5b
fd281b16
0da0f536
f90dfd60
0a2102b3
1713e8fc
e9c1fa12
15f3078c
04a0ef8f
f28f0b02
1ce7015e
e8c11943
2c35383e
e9dfff3e
de311951
08f8fc03
24a60c56
ef620c2d
1270fb48
dd802d57
f324ee3f
0d3d3737
fe850c3c
1475f4ea
ee8df8ff
f79017d0
1cff0c8e
f87427cb
00490bd8
15c01286
eebc1bf5
003417fd
f467ea99
0583e530
ea5a067c
f803ebea
0954004b
e5f20e33
0346dbb0
f6b9ffb3
e10a03a3
e83a015d
dd3f1279
f26afc97
18f0dcc3
1571d384
2a521a5a
1d13e689
ec590636
f9aee3ae
ef68edeb
e93704d1
06f5e7fd
f925f981
ff512520
04edf1a1
ca8e0fb5
da06dd9a
0d372a12
f191dfd7
fb8026da
17951250
173efd62
0ae6f8a5
0556ff2a
e8830999
1c6112ba
0d61ed13
280bf9c0
fdf6ee17
0ed70a99
f659f445
fe96d9df
2816f31a
0a3808b5
365a0808
f2eefc37
f7861c3a
c95af358
1073ef61
05d31dd8
f88a16be
0153f494
1d851cd8
1682e205
27760b56
04c40024
1807f73d
03e50a69
31d804d2
ddb50d9b
f8d4e802
1e011178
0914fe62
1547f7c5
1f58e8dd
facb043c
fefe0fa2
02ac01ef
fe95f998
fc0d048c
fc0b09a4
f1c6d58d
0e49e48f
04612756
18e0efb9
f4ff28af
0450ecbd
fb4f0cb1
e915ffe8
16fa102f
d47aff2e
f7be0066
11f1f4db
c8d0efb1
05a41826
0216e270
0d9afaa5
f81d371f
043f0d91
1330f542
e2b3f850
162ffb72
cc3adc94
0c49ec33
0a1ee90d
e481d1f9
b743e616
fd040c26
10570f8c
0721fe30
13f8036a
096a1521
1d5d2375
1388cdd9
e1f3e1e1
f3bf17ed
e6e8f0d1
f541fe98
d5d5199b
ff6b0ad4
f6d7f12a
e74e0866
c79b0343
aed1ffc7
0993f11e
1a3d1ac8
1685e3ed
1e950968
14e80297
e91eef34
127aed9c
11c60f41
eac3f835
e9f11213
1e5bded4
e43ff322
1d060678
2759ce9c
f1f6e20c
0368f416
0c18fb93
da681706
eea00789
0a30f9e6
0f3bdcc2
014e2060
fa751b1e
1c84df52
1a4f1048
e873146d
fe8d0d6d
f8881442
0db8247a
1c83eca2
de6b1de6
256d0b51
e46eee45
f24fe481
1296e652
ee93ef3d
e973ee4e
fc8013fb
0966e5f8
ef340d60
42fa14f3
fbd42ade
fe660aa2
1262dcf8
f3f50c02
0e0ee545
0b6af7c4
1b8fece0
15561096
1eb601be
f71afce8
df2a11e8
eac4f4f7
e0f3f1b9
1d8a05cc
063d0484
ee36eebc
fc40f411
0021fccc
0d422b7c
fcd51ab8
30f709fa
0dd8fe64
eccbfc92
089c2a00
086feca9
0af2efd0
d1abf178
05d5e174
e5bfe347
e525f147
0ad8f9f0
f622e898
0d54088e
fdd001f3
f52f2a79
ec67e3aa
e61bfd60
e4cbf1cb
eb6800a5
0d6a0a3f
0368f96a
0b220b99
006503e1
1b7dec12
f85fe1cc
0538f725
ef592199
fb85fb91
0f950146
0418f473
0306db9c
fe08eaf5
fdb11a2d
11b215c6
de7e153f
f9b5f4ec
06b2087e
f032d3c1
f36ff632
edd0131c
ebecf151
12e9ef5b
f1c2f063
1febe46b
1b7cd97f
e2cdf075
1170f50c
f8c71a6b
1392fe61
cbaf3d21
eac511bc
f6260473
07a4150d
f2551c51
132015b2
134e2eec
c3c2fcc4
0d4dec1f
eacf1dbc
1862feb2
166fceb6
fa221f9f
f5bafb67
08acfdae
057c1391
20a4fc2a
041f0664
d4b00ca9
e882f0b9
13d40d95
00bc0c6f
ddc6f8b2
feef24a0
fa111501
dae2247f
f46a0df4
178df310
079a0b22
efc5f37a
066ad5b5
e503013e
047e186c
ef4b150f
21dde820
f6bafdab
fe94e85a
fedfe13a
f64fdf64
1ec71903
f7450591
1c571cf3
1be80ddc
ea650a80
02e2fc31
05071407
f50e0fb2
0784f2dc
1d5ef528
f27bea25
da79f60d
