1001e086
01f0001d
007b0171
018d0087
fee6ffe1
00e80004
014e006f
ff14ffbe
ffaf004b
0195ff6d
fe39fef4
00b9fe63
01a6009f
00f601cc
0131ff38
000eff4f
fed7ffb9
01c6fe23
ff9b0010
ff020037
ffb10074
ff8ffed4
ff17febe
0053002b
008bfe4e
fe590059
ffbcff2a
0013ff43
0022011e
0000fedb
ff0b006d
fe320024
0168fff0
003ffeef
0012ff5e
00c2fece
ff23001b
ff93ff78
fefbff5d
002e013a
ff3a0010
ff4cfd04
00df0233
ff54ff9c
fe98ff47
00e70080
fff4ff08
ffe1ff93
000b0018
000a00a6
ff51ff03
01c50113
fffc00a0
00b801b5
fe7b003b
00990025
ffec0097
ffceff09
ff8dfe8e
00140000
00eb0053
001aff86
00550000
0153ff5d
ff0fff8b
fef600b7
ff60ffb6
ff9dfd6c
00810044
ff3efff6
00f1ffa6
0015021a
fde7ff6f
ff6d007d
0060ff41
ffdbfe22
ff5e014d
fff0ff22
fea0ff25
ff3001ab
ffdafeab
003aff5d
ff7101ce
0022ffbf
fff6ff73
ffd1fe55
010a006e
00a2ff29
fffc00d6
0171fe97
fe5eff65
ffeefffc
00ab0009
ff8a0007
ff1dff6e
032500a0
ffee0031
003aff11
0011ff70
ffddff3a
fee700a2
ff4cff94
ff3e01ee
fe2affd0
ffaeff96
fec1ff1b
ffb6fd33
002c009b
000f0120
0064ffdc
00e3013f
ffc50020
0090ff85
fff7ff53
ff87feef
feaaffbc
ff79007c
fe6efed4
ff88fd11
00480075
002afff5
01080018
fe2e011f
0040ff3c
0105ff06
00920137
fffeffd5
ffd200d5
fed60029
00a5ffa3
ff11ff25
009fffbf
0342fe94
fe9f020b
0059fe8a
01cbfefb
fffc0070
ffe20113
01c8fdf0
00deff4f
00d201d2
009b013f
ffba008f
0009fe1a
ffdbfeb9
ff03000c
ffe60044
00cb01d2
ffe6fef2
004f0095
005effe5
00ef000d
006effb1
ff02ff92
fe45feaa
ffb9fef3
0233fec3
fe2700d6
00f000cc
00d3008b
007dff48
00b0ffa2
0080fe85
ff81011b
fe88ffe2
010bff3d
008700b9
feeafe58
00bb019a
ffb4ffad
fe940059
feccfe0b
00a9ff0e
006d0072
ff4b0138
017f008e
004701be
fedf028f
006800a8
fffd011c
ffd9fe98
00ca0066
00fbff37
ff2600c0
fff800a4
003f018c
fff401bd
ff66ff33
0185ffcc
0028fff7
ffcc0184
011c0104
fef50010
00c8ff4c
fed7ff4f
ff0eff51
0175ff4b
ff28fe83
00160067
fec9ff92
ff500235
ffabfe8a
01ff001b
fec5011e
0033ffd5
ffd9ffdd
02050176
ffacfd8d
fef601ae
ff7dff6a
006000c3
00ee0102
ffb6004b
0070ffbb
00ffff74
fee400dc
fee200ca
0015ff20
fff001ac
0029ff1f
00c6ff3f
0003ff81
ffb0ff7c
fe370071
ff8100b7
0142fe1d
00bf012d
00bf0015
0038ff8b
003f0043
ff210051
fe3eff8d
ffddff18
007a0070
fee1fe9e
ffbbfdbe
ff0f025f
0049010a
fed500ce
fe26fe7e
ffa6ff92
006b01e4
fed0ffa9
fe69009e
00bcfeef
ffddff47
ffdc0069
0083fffe
feb0ff9a
ffdbff85
ffddfe01
010cfec2
0024ff3e
004b00d1
00bbfed2
ff42fec6
004affec
01f6002e
fe8bff5c
ffadffc1
0099002e
000bff95
0094004f
00a601cb
005a00a4
ff5f00cf
ff79ff68
0083ff29
fda4ff23
feaeff64
00c4ff9d
fe44fff1
ff07fdc3
fe4cfe0c
ffa300f6
ffbb0139
ffe2fff6
02b9006b
fe63ff77
ff58ff73
0040ff56
00e20039
febd00da
ffbdff8a
0067ff68
ff3c018b
0112fe7f
ffb6004d
ffc5008c
00acffa1
0016fd90
008f0052
fefcffcc
01030066
0247fdd4
ffca00c6
0127ff78
010bfe2b
ffecfeb4
00fffe2b
0040ffa3
fde400bb
feab0023
02b7ffa6
009501eb
005cff19
00de0059
002e00e5
ffd3ff81
ffb9007e
01ddffbd
0036fe7f
fdfaff3e
00b9000c
01a201fd
0047feae
01da002a
008b00e5
fef3ffe5
ff6cff72
fe7bff8b
ff71ff02
00c400c6
feb10140
fee9ff81
fe010019
feb800d6
fdff006f
005b011c
fef9ff6c
ff5bff5e
0277ffd9
003eff59
002200d6
007effe2
00b4ff38
0137001c
004eff0e
00a10028
ff320004
feb3ff30
0110ff6a
ff8f0184
ff170049
ff3afe0d
0246ff96
0154fe3b
00a1003d
fed7fe4a
ffc1ff71
ff9affd2
ffcdfe62
ff5200a2
ff07fef0
fec301a1
ff94ffde
ffecfea9
00410024
ffd200b1
009c0010
ffecfebc
ff170275
fe770008
0078ff43
007b0099
0081fe68
feec0065
00100043
00d6ff5b
0083011d
ff16008d
001afef0
fea7ffce
ffe1ff61
033afff0
ff7afe9d
fff4fed4
00f90037
011700d9
fffa00a1
ff38fec9
ffc30073
0148016b
ff910028
ff23ff1d
0115fff6
ff730001
fdb5ffc1
003f0036
00ac0086
0160ff12
fd400101
ff77005a
00e2ff78
00800062
00f4ffd9
018d027e
ff3dff21
001f0057
fec9ff15
ff060148
0118ff94
0086ffea
ff2b02ff
ff3affd7
0015ffe2
ff62fe7e
010f016d
ffd80124
fe680051
fe9d01fb
ffa1fe85
fff1fed6
ff0800bd
017afeba
ff22feee
01e3ff89
006efeaa
0168ff82
fe49004c
fffeff06
ffcb0204
ff1a010e
0082ff72
ffe1ffc8
0097feb2
001d0082
fff30069
0066fe79
ff6eff2c
011dff5d
ffb3ff9d
0068ffdf
017500e2
ffedfe37
00d9ff90
0185ff75
ffe9ffda
00cbff38
00570008
006001bd
ff3bfefe
002affa0
002201e5
0042ff20
ff8a011b
007c0140
ffffff4c
007c0032
000f0030
0052022b
ff87fe65
ff1aff11
001bff1c
ff5501e7
ffa1ffac
ffff00e2
008afdb5
014a0012
ffb800c8
00cdffd3
ffaa0096
fe7bff67
007900cb
fefdfe44
ff6aff4c
0090ff63
00bb01dd
002c00e5
ff680062
ff3dffd1
ff9cffc8
006dff83
ff83ff24
ffcaffc8
ffaf009b
ff51fe5b
fef1003e
ff6eff74
ff330166
ff930174
ffb9ff23
ff43ff79
0016ff21
0122019e
fd7e018b
0177ffe6
0053ff00
ff11ffd6
ffe8feeb
fedb0016
ff1d0047
0088ff65
ff9cff92
ff6e005c
0265012d
003b001d
00a9ff9d
fd710054
0060ff7a
0043fff4
000e0062
00e700f1
fef000ac
011dff31
ffb0ffc7
003a00c5
005900bb
ff3bffde
00300028
fef5022c
ff5bff16
000dff5b
ff86012b
ffa80120
ffd8feea
ff960068
ff6c0076
0048000a
00e30013
ffe0ffc4
ff42ff05
00f300d0
009b020e
004b0168
00640032
00fefe85
ffa0ff0c
00400088
ff5a0254
005d00a8
fef00266
ffe800be
ff1ffe3c
fff700f2
ff98fd7f
015e006d
fe12fe9b
008f00b7
01dfff77
ffae013d
00faff06
0024ff54
008301a1
00bc00cb
ff5dff4a
003700b6
ffbd0011
ff6aff31
00bcfff4
0011fe47
fe9501f9
ffca0120
019700c5
ff44fd9f
fe3dffd8
005cfe7a
ffd6fe3e
ff9afe1e
02280057
feef0005
ffd70119
00350002
001cfe59
fec0febc
00bd014c
fef4fe82
ff7f0233
0093ff77
006c019e
ff3c01ac
ff4b0210
009f0056
0161ff3e
ff7900b3
017bff57
0027ff4f
012bffbd
017e00fa
fe7e000c
feeb00af
009cffdf
fe43fe50
fff7fe65
00f4026b
019bffcb
ff790129
fecbff42
00f8007a
006f00dd
ff2c0091
ffa90088
feabffa9
ffa9023e
00d901e7
fed30247
003c00ed
011dfebb
004300d9
022a0008
001bff6b
00d0ff88
fee7fff3
0014ff80
ff23008d
01b4ff6c
003affea
003bff75
0043008f
0016ffe9
0056fff4
0033fd85
0081015a
ffee0063
021b01ff
01500040
013cff7e
002dffe4
fefc009a
ffcf00c6
001d0224
0002fef0
00ec0179
01a5fff4
00af00aa
ff8a007b
002fff50
01fd0006
ff9cffca
fec8fea6
ffbe0092
004efe77
012000aa
003bfff8
000d013f
fe68ff77
ff12fed5
ffe100e8
ff07ffc3
001a006d
000dfed5
004cff77
00ff012d
ffd5ff0b
0027fd82
020f00bd
fe3d0077
0001ffe1
0103ffb2
ff94ffb8
0108010a
ff87fff1
005afee2
ffeb02f3
0062fef4
ff2100a1
0031ff9d
01dafef9
fe89000d
ff25ff22
ff1cff99
ffd20109
013fff15
ff24ff2c
ffb4008c
ffa7fff9
0061ff51
fe720018
00350181
ff27fef5
feec00ad
00d7015b
003bff3d
ff9ffeab
0084fd31
001e0088
007cffdb
01b40136
ffe40019
ffcdffcc
ffa9ff93
012ffe60
ffae0087
0082fece
fecc0152
002d012b
ffc7ffec
002cfefc
00bd00f0
00a5025b
00eaffb7
ff630099
ffd3ff32
ffe101f6
feb9fec3
0139fef7
008cffbb
0004007b
feba0103
ffd60228
fe810003
ffd30197
fed1ffb6
0008ff50
ff06004d
0122002f
ff67ff24
0239fff4
0090ff7d
ffcdff09
fea6ff85
ff70ff5d
fe9dfe2a
000000a2
ffd700f6
ff0bff34
fff50062
ff17ff3a
004dfffa
00aafea2
ffaeffbd
ff87ffd3
003dff86
00b10256
ff86ff4e
00dffecd
ffe0018e
0022006c
00adfe2c
0100ff6a
fefb017a
010300a1
ff5cffd1
ffe0fec9
012200af
005afeba
002bfefe
007eff75
ffa30050
005c0106
0146ff46
fe6cfe54
005bffae
003dff03
011c0158
00dffed7
0085ffb4
015601e3
01050097
ff4dffd9
ff01ffa3
017dff24
003d0290
ffe7ff08
fe3f008e
00c20138
015dfffb
ff5dff6b
fe460008
ff610192
fed50139
0070ff0d
fd940242
ff02fe08
fe920093
000efdb3
ff6900a0
fdec01f0
ffa6020d
025fff67
0101fef2
02070167
00ac0047
004cfff2
00d6017c
0024ff9f
00a60042
ff34ffe2
0120fe18
ff69ff6d
ffcffcdc
ff5e0124
ffd8fe96
01a7fe31
ffe90077
0012001a
0106ffae
fe8afff7
0099fef9
0192fea5
005effa0
015bff69
fef1008a
0064fe4b
fd7400de
fe65ff64
ff4b00dc
00370030
0032fe3e
ff940223
00860014
ffd20041
ff2fffc3
ff8200fd
0020fe03
ffe0ff44
004700c2
fea10022
003800c0
01adff9a
000a0046
ff060063
0095002c
fff100a7
ffc0ff1d
00ea007f
ff4bff58
ff79ffdb
007100bc
ff5d002a
02e00022
ff3700f4
ffcafeff
004aff9e
00e8ffd4
0073ff49
fff1ff12
008000e9
01c60092
01260048
fea2ff67
ff6b0059
fef2ffaf
ffb90074
003dffcd
0062fec6
011b0021
017b00f2
008afde8
005fffd7
fecfff5b
0139ff81
00560001
ff73008d
fedeff24
ffae0168
012b0059
fff9ffbe
ff9fff2b
0096002f
ff65fff3
01b9ff1b
0139ff26
00d100e8
0101ff27
0078fffb
ffd60134
ff68ff2a
fe54fe88
ff1e0212
0111ff76
01d7fe9b
ffb70030
01eafd73
0002013b
ff0cffa3
ffdb00a8
00c90173
00dc01df
ff650030
fea400d5
ffc601e4
ffb7ff65
ffa8fecb
feb0019b
ff7dfe98
00510174
ff3400ce
01360081
ff4d0141
00be003f
ff7200b6
fff801d1
0015fea2
fef5005c
ffcd0123
017dff94
00d1ff86
ffcdfe2d
fffc0179
0139003d
ff2c00d6
0036ff73
00b4ffe8
ffadff15
016002c0
ff48009c
ffbf0047
0065ff33
003801b5
ffec012e
00800048
01aaff5b
004bfec6
0114ffc1
007c00d6
000e001c
fedd01cf
feb20138
ff69ffb0
ffce0140
00afffa8
fe83011b
00bf0184
ffd6002e
ff60feb9
01630095
fec5ff4c
00b4ffcb
ffc90056
018affbd
ffb50009
feb8ff40
005e0030
ff1900ef
00aefef0
ff6a0013
ffef00dc
0037ff3c
ff1e0180
01a9feb7
00260199
ffab0004
00a10044
00d200de
ffb4ff6a
0064ff0d
fe80005a
00b2ff83
0038004b
0073007b
00060054
ffe2ff86
01860098
ff41003b
00de00fb
ff0d0068
0211004a
009d01d2
01e90082
0135fe17
feee0045
ffc70046
0041ff05
00440110
ff94ffdc
00aa010b
fe7bffa5
019effb0
0121fefc
feca00e0
00610192
ff13004b
00ba0006
016602fe
012effd0
fff00076
ff6600f0
0033ffe4
009a00ad
01850072
003bffd6
00f90158
00f2ff33
0169fe8d
00d600d0
ffa2ffbd
024a0154
0033ff28
feb9feed
ff790065
00e000de
feecff1f
007701ee
0163ff79
01eb006f
00e0fffc
00b7002d
01300093
0047fe93
00befd7b
00e0fff7
0131ffe0
ff7201c0
01f20108
016aff60
ff4cfeb0
00b00027
008f0058
0111ffb9
005eff5a
ffb2ff0b
012b0150
00f8ff1d
00d400e7
feecffa9
001cffc1
00f8fe96
ff79026b
014800f3
00e900fb
fea1ffb9
ff14ff1f
fe44fdc0
0005011e
00a6001b
ffb4ff7a
0006ffec
ff990135
017a00be
fef30054
ffbc01cb
00c201b2
ff96ffa9
fec6feff
00dd0029
ffbbffee
006f0001
ffa7ffb6
007dffa2
0038ff62
0029006b
ffb4ffed
ffd8001b
ff7cffeb
ff87ff8f
ffefff65
007bff8c
001fffae
ff46ffab
0087ffd9
000cffc8
00730016
00e1ffc2
ff35ffd0
0064ffc1
ff9cff3e
0000ffd8
00890023
ff9b005e
001300f8
00510033
004c009d
ffcc0023
0061ff8a
00ffffc7
00b8ff9f
ffc2ffb4
0017003a
ff9efffd
008cffcc
ffccffe9
ff79ffae
0024ffea
0056ff14
0035002c
ffe9ffda
00ecffc3
000ffffc
00f2003c
ffe0003e
ffcf000d
00080134
00e00066
ffa10020
0050fff2
ffb7002e
ffed0051
ffe2ffe8
002ffffd
0025ff53
ffa40019
fe640032
ffc70011
0033ff67
0022fff3
ffd1ff9a
ffa40077
0027ff7d
ff06ffe2
000bff34
005d0003
004cff7a
ff7c009d
0050ffae
ffb60017
ffed0072
ffc80005
ff31ffdf
ffa50006
008f0091
0085ffff
0070ffe0
fff200e7
00080045
ff8bffd4
00810043
006c004b
008cffb8
ffa3001e
00f2ffd6
00c6003c
0003ffe1
0029fff2
ffdf008f
ffd00086
0047fff4
0039ffa6
00e80079
ffe80062
ff7affca
0138fff6
006bfffe
ffe80030
00a3ffc7
003eff29
ffb4ffed
0073ffbd
ff80ffa0
0017ffa5
ffdaff8b
001c0004
ffd6007c
ff50009f
ffac006b
000fff9b
0017ffaf
ff4cfee7
00000039
ff97007d
ff7d0024
ff93ffe6
0008006b
ff320034
ff4dff1e
00c6ffbb
0088ffa7
ff4bff9c
00210051
006affd4
ff94fff6
ff4a0030
ffc50021
fff60014
003fff8d
ffe40063
ff57fed6
ffb7003d
00a2ff98
ffad0072
001f00bc
00760004
00200083
ffd1fff0
ffea0024
004cffe8
ffbc004c
008b0051
ffd50030
0092fff9
000e0012
fffaffcd
002affc7
00810001
003aff91
ffbbff73
ffee0025
ffdd0015
0069ff7a
ffc9ff9d
fffdff79
005b008b
00440025
0052ff80
0002ff98
010f008c
00d60010
ffedffe8
008d0021
ff63ffca
01710060
0028ff47
ffa3ff83
ff6b0013
ff86003c
ffadff93
ffdcff58
ffa7ffef
00c80001
ff9c0057
008bff6d
0012002b
ffd300c6
0095ffe6
00bcffd3
ffa5006c
fffcff1b
0038002e
0009005a
ffa9ffb4
00320031
fff80060
006bffcb
002b0033
ffc700a6
0012000b
ffcd0008
00490016
ff21004b
ff3bffec
003b00ae
007afffd
0034ffad
0051ffa8
001100a3
0053003b
000a0023
0000ffd0
ff2effa6
0048ff48
0055ff7f
0034000e
ff4bffaf
00b20080
f8350708
00900045
ff9d00aa
ffffffef
ffd10024
00a2ffe1
ffe1fff4
002dfffe
00290095
0053ff54
0030ffde
ffb700c2
004fff19
00b60003
00490018
fff5fff8
ffebff7f
008d0035
ff960033
00810069
004affba
ffdc0019
ffc9fffe
001f0002
ffacff64
ff900046
ff7e0071
00c70083
ffbb0014
ffbfffed
004bfefa
ff7d007a
ffdc0054
00410035
00610103
ff5b009e
0002ffc8
00410059
ffb60011
ffbf0071
0015004e
012b0159
fff6ffd3
ff41001e
ffaffffe
ff1bff9c
ffc6ffd0
ffe2ffbb
006600a0
0037ff68
ffedff88
ffe6ffff
008aff6a
ff680046
ff61ffc3
0098005e
0011fffa
ffde0099
ffb0ff16
ffc3ffac
ffb40059
ff93ff42
0042ffb8
ffe50049
ff4e0025
ff73ffa9
004effe5
ff6100a4
ff370140
ffc900d5
ffa8ff61
ffaaff4e
fffbffed
ff7afff3
ff63ffac
00fc004e
ffbd0001
ff6bff9c
0007001f
ff64001b
00b70067
003affeb
ffc5006b
ffd6000c
ff49ffeb
0034001e
ffa4006b
00130071
00250070
fff20076
ffafffe2
004cff80
ff85ffbe
008e0005
005e0097
ffacffc2
ff66ff99
ffe20003
0021fee5
008a0029
0096ffe3
ffb400e4
ffcd0018
ff87ff76
ffac004c
0096002f
00b6ff7e
ffdeff82
000aff8e
fff40022
00720013
002a00eb
0086ff06
ffc3ff9b
ff4eff8f
0020001b
0010ffee
ff78ffb0
003dffcc
000fffeb
008b0059
ffef00b4
0067ffcd
ff6affa4
00760081
ff37ff9e
ffd20004
00620117
0037ff76
fff10011
ffd8ffda
ff1e0058
00d20016
0061005c
ffc8ffca
00060061
00120022
0055ffac
006cff9d
ffd1ff90
0028ffd7
00660186
ffaaff8e
ffa2ffd9
00acff95
ffdc00b6
00000088
ffacffb8
00ac0049
00340095
ffb0ff39
0039fff3
00490007
0067000b
00ffffce
ff80ff59
000dffe1
00380025
ffb7ffa9
ffeafeef
004effbb
ffa4002d
007c00aa
004f0032
ff82ffa8
ffeaffed
ff8cffe1
000f001b
00990103
ffd7ffc0
ff7c0012
ff65ff57
007c005d
000bffc3
ffab0043
00570006
ffd400ae
002e0006
0100ffc3
0052002a
ff70ffe3
00a8fff2
ff67005b
0040004d
004ffff3
0059fedd
ff6bff37
ff2e0076
0039001d
ff72ffed
ff6dfff8
ffe2000a
000cfef8
0090ffdd
ff69ffb6
0037ff4e
0069000d
ffa6ffe8
00afffab
fffe0082
008d0048
0056007b
ff560010
ff5dffe7
ffa10058
ff860023
00980005
008bfff1
0006007a
ff7f00b8
0017ff1f
ff9700b4
001900c9
0093001f
006a00bd
ff8fffe9
0040fefc
00a0009a
ffaf0078
ffa30057
00670049
009100c8
ff3c00ca
fec6005a
ffc70032
002500a2
004dffb1
000cffaa
004bffc2
00a80052
00e2ffc4
ffe9ff6f
003c0048
007bffe8
fef70058
fff1005c
fff6ffe9
0044005c
fffa0033
00930011
009e0020
00b0ff2d
fff90026
01160046
ff6dffbf
fff3ffb1
0026ffc0
012bff0b
ff50ff6c
ffba003e
ff62008e
ffc0004a
ffaf0035
00690024
ffad0042
0006001c
f0950fd1
00d00077
000b004b
ffc1ff4e
ff7aff60
ffe00078
004e009e
fef400be
0046001a
ff86ffbb
ff9f0015
ffc9ff8c
ff2600d4
ffa6004a
ffc4ffbe
ffef00b2
ffdeff1b
ffd8ff07
ffb1002c
0072ffb1
001b0072
fff80012
ffe6ffc2
ff5d000f
ff24ffe9
ff2c00e7
009d00cf
000bfff5
00daffb1
004fffaa
005cffd5
0032006d
ff9b0055
fff0ff79
00760063
0076002d
ff80ff62
00510048
004bff91
0045fff1
ff9a0004
002fff4a
ffffffbe
004b0051
ff80ff6b
fff9ffcc
004a008c
0064008f
ff4100bf
ff50ffea
00450016
ffcbffcb
001bff94
001cffa3
ffe7001a
ff120024
00030002
003cffa8
0010004e
ffc7ff80
000d007f
ff8b00b4
ffa5ff9c
00580082
009ffecc
0034000b
006dffbb
ffb0fff8
ffe20001
0124ff59
ffee00a6
ffaeffa6
fffe0044
00a3001d
ffdd003a
ffd40021
00350058
009a002f
ffe20011
0069ff0d
fefdff64
ffbe0024
000c002b
ffe60058
ff94ffa5
0000ff7c
ff7f0019
ff55ffcf
ffd2fff8
0016003c
009f001c
0019ff65
ffda0027
ffccffc2
00630057
0040ff7f
0071ff74
ffeaffe6
01100099
ff75ffbf
ffeaffa7
0036ffb8
ff8bff4d
ffc1ffb9
000f0005
00c7006c
ffff000b
ff4effe8
ffbdff5d
ffc6ffee
ffe6ffd8
006dff13
fff90082
ffcc0022
0002003d
ffdcffe0
008f0007
0090ff79
ff760031
00380027
0058ff9d
001effcd
001b003a
ffd20043
00daff27
0126001e
000a0052
ffa30058
004f0044
00700009
002dffb5
ffcc0071
00a20089
0023ffd7
00a2001d
ff480046
ffd30068
ffd8ffc2
0022fff4
00c800a5
fff1ffb0
0054003f
007e0040
ffdc0063
000afefa
0063001f
ffcdff83
ffb7ffa0
000efecf
ffc900c9
ffa3001a
ff3cff33
0030ff87
0053ffb3
ff89ffc6
ff640076
ffd500a1
ffccff9f
ffcafea0
00540038
00380022
ffc20047
0010ffed
0058ffc1
001a00b6
003fffee
ff23001a
ff90ffb4
ffc6ffb6
ffdaff1e
00550007
005a00cd
fff60079
ffa00059
001cfff0
0070ff21
ffa90075
0083ffe9
ff870092
003aff63
003900c4
0014ffd2
ffad004c
0029006a
002e0031
0094ffd1
001eff65
ff5201a4
fff1fff2
00150006
002dffd5
ff9dfff6
ff9dffe4
ffff0020
ffdaffa6
ff91001f
fff6ff55
ff0d0045
001cffb9
ff2c0024
003cff8b
ffd70021
00affee4
ffecffde
00440060
00ec0077
fff8ffb8
fff1005b
fff2ff4a
fff7ffc2
005800a7
00c1ff47
ff8cffd6
0014ff7d
0038fee9
00fdffcf
ff950072
ff24001b
ff79ffa6
ff1dff85
ffd40053
ff6eff76
ffc60037
00edffe5
00040007
0096ffca
ff980034
0090ff80
006b003d
ffe2ffe6
ffee0041
0036fffa
007d0031
01070022
001cffdb
002f0097
00a600d2
ffb8ffc1
ffebffc6
0004ffeb
00f50057
0003ffbb
ff63002c
fff8ff6c
ff66ffd9
008dfffc
001d0093
ff98ffba
ff61ff6a
ffb500a8
ffe40099
002d00f5
0018ff68
ffe7ffd1
00770056
ffdcffd3
00780027
fffc0017
ff6f0015
fff20020
0022ff62
fffe006e
ffa6ff59
0098ffac
ff60003f
ffecff68
006c0084
ff9eff49
ffdf0042
0039ffc0
ffabff97
000a004d
ffbe00a1
0003ff9e
ffe8ffd2
00190046
ffe3ffc0
008d004e
ffd20013
001bff98
000d0041
00570064
008effb9
ffcb0004
ffe5ffe0
ff08ff96
0028002a
0011ffcc
0045ffd3
000c0087
008200e6
ff78ff8d
0019009a
0025ffee
fedcfe98
ffe1ff7e
001c004a
ffe1005e
ffa50038
0065ff45
ffb00096
ff56001e
ffd6ffdd
fffa0009
004e0003
ffb9ffe5
fff1ffac
ff73ffae
fff5ff4b
0013ffbc
0088003a
ff3dffeb
ffdcfffc
ffde000d
001f007b
ffb0ffb3
ffaaffaf
0040ffad
0006ff5e
004afffe
007f001e
0009ffc0
0049ff60
0039fff3
fff40086
ff0bffa7
ffa0ffe9
000200a0
0027ffeb
0046000a
ff72005a
00230035
ffb3ffec
fff30051
ffb5ff72
ffddfee7
0021ff9f
ffd30059
ffeb009a
ffb5009c
ffd8ff7b
ff9dffa5
ffdeffd8
fffcff9b
00dcfffe
0089ffb1
fe74ff88
00b7ff18
ff9cff91
00a3ffee
ffebffd0
ff850038
ffc40041
00b1ff93
008dffb7
001e0007
ffd5ffc7
0060ffe5
009400d4
fff20063
ffb90019
00cf0039
ff88004b
0050002f
ffb3ff75
0052ff7f
007c0005
00a50046
ff6f00b1
0032ff81
0079fff1
fff9ff8e
ffa5ff7a
ff6fffae
0014ffd5
000b0039
0012ffeb
ffc3003e
ffa3fef0
fff30071
ffe8000c
ff99ff43
ffef0068
0050ff86
0049ff52
ffa30054
ffd20041
0014fff4
ff930087
fff4ff5d
0035ff36
0055005b
00cbff8d
003b010f
0060ffbc
004aff5d
0076ffda
007fffed
ffd4004f
006d00a4
ff9fffe8
0021ff7e
00baffc0
00550001
00f40097
003f0044
ff570098
003a0077
ff6fffe4
ff96007f
ff98ffbc
004a0062
00220048
ff8a004a
00030076
ff5a00c0
fff3ffc9
00630034
007f0099
009e007e
ff9dfff5
003cfff5
009b0066
00320018
000dfff1
ffba0037
000effd6
0004ffd0
ffe0007b
0025002d
00420005
0013ffbb
0006005b
fff5004f
008e0017
0067ffb2
004bff4b
ffad0005
ffb60043
0073ffde
ffda004a
fefb0013
ffe4ff85
ffc40058
ffe00073
ff9d0045
ffb90007
ffab0020
feedff0d
001e0059
ffb8ff66
ff17ffc3
ffaa00a5
007d00a0
ff96fff7
00c9004a
003c0011
fff60052
00bc0079
003300c3
005ffffe
ff98ff68
ffa0ffaa
ffd600bb
00a8ff3a
003cff61
ff93ffd3
00acffa5
ffddffc4
fff20070
0032ff28
002cfff6
ffc30060
004dff01
ff43ffc7
0078ff86
003efee1
ffc9006a
004300a8
00280026
ffa70056
ff4afff5
00340019
0030ffe2
004f005a
0050ffef
fee0000d
00380062
01010016
00080058
002eff6b
ff9e0017
003a0044
ff84ffd8
00bfffca
fee8004f
00a5ff2a
000d0034
00b30048
0047ff90
ffe60051
ff30ffd4
fee8003a
00a50001
01060069
002400c2
00a3ffba
001f0011
004d0040
004cff96
ffaa000d
ffa7ff69
00f70058
00590080
0091001d
ff8dfff4
ffccffbd
009bff74
0025007c
0038ff7b
ff50ffda
ff85ffea
fff3ffac
fff9ffb2
0082ff38
ffffffdd
ff660011
00370061
ff2f0059
0081ffb5
001dff45
ff90ff68
ff88005a
ffba0044
00770048
00030065
ffb9004b
00e60034
ffe60052
ffcf000a
ffa0ffb4
ff9000dd
001d0024
004effb1
ff9000b1
0059ffc3
fffdfff7
ffb7000d
00440094
00060028
000f002e
0008ff18
002cff1f
0011008e
ffe6ffac
fffaffb5
ffe2ffcd
fff3ff3e
ff760015
fedbffad
00001636
fffff378
ffffdab6
0000428c
00002614
00001061
ffffed99
0000047f
ffffe493
ffffeb25
ffffdb7b
ffffcff6
ffffbeae
00000b07
000025e5
ffffb5ab
ffffebc4
00001ac0
00008c83
ffffd6d2
ffffb57f
ffffc61f
000002eb
000027fd
00000a76
ffffde56
00000670
00002702
00003cb2
00000ce9
ffffd9c2
000003e3
00000aac
00001594
ffffea27
00001aec
00002de0
00001607
ffffd56f
ffffd424
ffffa761
00003cc2
000002ea
ffffbb86
fffff03c
00000351
0000020c
000025f3
ffff99cb
ffffdae4
00001589
ffffde4d
fffff2b1
fffff27b
00001c1f
000008e4
00002d46
ffffb6b0
ffffb820
000014e4
00000ba4
000000c7
ffffa50e
ffffdd37
fffffff1
fffff32d
fffffd54
00001afe
000017db
00002722
000026fc
00000923
000024e9
00000a07
ffffefe3
ffffe28c
ffffce96
ffffefc6
fffff1b6
ffffb297
ffffe64b
00002209
000002db
ffffd9ac
ffffd717
fffff5c5
0000351d
ffffdf30
00001048
ffffe3ee
00001f72
00001fa1
000014c8
00005894
ffffe699
0000129c
00005b81
00000559
ffffdbe3
00000c5a
0000ac8a
000030e8
ffffc068
0000024d
ffffd680
000026ff
fffff052
fffff9d7
ffffa767
0000151e
00001a05
ffffd762
ffffc205
fffff7b1
00000f2e
ffffce3b
ffffd2c8
fffff6f1
00000fab
00001614
000033d8
ffffde15
00000bd4
00002e0d
00003c3f
fffff0ab
ffffa715
000004a8
ffffcfee
ffffcd56
ffffd8c3
fffff490
00003d4d
00001424
fffffec6
00004ca4
00005122
000008ce
ffffef08
ffffff87
fffff838
fffff208
fffff26f
ffffec34
00000a95
000021ca
fffff521
ffffadd0
ffffe717
fffff791
0000081c
ffffdeb5
ffffd65e
fffffbc9
000015f1
fffffe75
0000154f
ffffd669
0000055e
000018fb
fffff878
fffff3b1
0000118b
00001abe
00002224
00001c99
00000afb
00000a73
000021ef
00000a91
fffff464
ffffd593
ffffe378
00001ec5
ffffdfa0
ffffa358
ffffdfdb
00001fa2
fffff86b
ffffe979
ffffd4e2
fffff28a
000024bb
ffffe7b0
ffffe565
ffffe781
00003acc
00001801
00002566
ffffe75d
fffff78e
00001217
ffffc850
ffffeac6
00000fde
ffffecbc
fffffb6c
fffff3d4
00002ca9
00003567
00003ddb
fffffdbf
ffffa4f4
00002697
ffffffc4
fffffc84
ffffd4a7
ffffead9
00006999
00001241
fffff468
ffffdad4
ffffeb4e
00007333
000002b9
ffffc750
ffffb7d9
fffffb14
00005dd4
000001f3
ffffd9da
000011ac
00000730
00005974
ffffaa69
ffffccd0
00000be8
00000b6e
00000904
ffffdd54
fffffcf2
00003574
0000611e
0000239f
ffffae04
fffffee5
fffff2af
000010a2
fffff3fc
ffffb3ab
00001d14
00002e7e
ffffe223
ffffd992
ffffdb7f
00001ffc
0000013d
ffffec05
ffffdc1e
fffffc5b
00002331
00000c38
00000d1f
0000130b
00000c0b
00003525
000042ea
ffffd5cd
fffff749
00003312
00000dfd
000026b7
ffffd6c6
00000560
fffffd6d
00002fa3
ffffd5f7
ffffeefd
ffffece2
fffff394
000003cb
ffffa0e9
ffffe699
fffffd45
00000f4c
ffff9766
ffffdec5
ffffe441
000027a6
000019c0
00002028
ffffe429
000002db
000071a3
000027c2
fffff133
ffffd4e5
000012e5
00006a4d
000003b5
ffffd2e7
00001bbf
00002d29
000023df
ffffe2df
ffffdc67
ffffe0af
00000d4b
000009d4
ffffadf3
ffffdef8
fffff482
000018ea
fffff524
ffffe64a
00000553
000027dc
fffffa4f
ffffd7c4
ffffbe10
00001f52
0000148d
00004d96
fffff173
ffffec97
00001c23
00002415
0000018e
ffff83c1
ffffd166
fffffcac
fffff6b4
fffffbb7
000012ef
00003aac
000004df
ffffbcf8
00002acc
00001d58
00002da1
fffff7c1
ffffe392
ffffdd60
000007b4
ffffee86
ffffedb0
ffffee05
0000d23d
00001850
ffffdfd1
ffffca89
ffffffa0
ffffe84c
ffffba67
fffff7e0
ffffd79b
00001d27
000039fe
00003e0d
00000c1a
fffffe7b
0000423c
0000329f
ffffd435
fffffae5
000008b7
00003a87
000007df
ffff679e
000030d3
fffff975
00000e8e
fffff768
ffffaf7e
ffffd200
00000e17
fffffb95
ffffdb23
fffff133
000018a7
000017b5
fffff10e
ffffa25e
ffffe3f9
00002d15
0000062e
00001256
ffffbc61
0000130f
00001dbf
000042e3
fffff309
ffffc839
00002b20
ffffd46c
ffffdb7c
00001444
fffffebc
00001622
00002a11
fffff967
000010b5
000026d7
0000082f
0000194c
00000dd6
00000adf
00002ae9
ffffdefa
ffffd51a
0000027a
00003fa9
fffff527
ffffc5e2
ffffcec9
ffffe18e
000019af
ffffc375
ffffdeec
fffff54a
000005f2
00002f3a
00002212
ffffe9c1
00001ec3
000069a8
ffffdba7
ffff98e5
00001335
000051d9
00004c6a
ffffcc3c
ffffc0e6
000024ba
00001c9b
00000780
ffffc6e2
fffffeb9
ffffbf50
00000bb1
0000070d
ffffd321
fffff154
000004b3
fffff975
ffffe385
ffffef01
000025d8
fffff76f
ffffdf69
ffffd5d1
0000021d
00001ea8
000022f2
00002f2a
ffffeca0
fffff370
00006246
ffffa443
ffffe56a
00001e78
fffffa66
ffffda8d
ffffb968
00000f57
00003c54
00002386
ffffed90
fffffb3c
00001c5f
fffffaac
00002975
0000038b
ffffd081
0000401d
00001c90
ffffd599
fffffc2a
0000015f
00000d5c
fffff749
ffffee2b
ffffe625
000027a2
00006555
ffffeb0f
fffffbe2
fffff262
00001f76
00004bd7
ffffe6c0
ffffeb87
00000ed1
ffffcaeb
00001a20
000005ab
0000014e
0000647b
00002222
fffff554
ffffb235
00001740
0000225b
fffffd9b
ffffff53
ffffe56c
00004d23
000043d6
ffffe262
ffffe4af
ffffccfd
fffffba9
fffff855
ffffe6dd
ffffae65
ffffef0f
00002b6f
0000051c
00003b6f
ffffd0b6
0000120d
00002283
00000c67
ffffe0c3
fffffa5f
000023de
00004bd3
000006fe
ffffbc2d
00001003
00000ff6
00002dce
ffffe649
ffffcbce
ffffd41d
0000038d
00001661
ffff8f91
fffff1c7
00000f3c
000010df
ffffa614
ffffd5f6
ffffd1e1
00003b37
fffff784
fffffd6d
ffffe726
000012a5
00000fbc
00007416
fffff450
ffffe0f2
00002d86
00002b43
ffffff9a
ffffd0ff
0000147e
00001337
00001d45
ffffda5c
0000001b
ffffca98
0000169a
ffffed61
ffffb1a4
ffffd092
fffff7be
00000dd1
fffff904
ffffebf6
fffff8b9
00001e0c
ffffe33f
ffffe439
ffffe49a
0000087d
000019dd
00003e1d
000028ae
000003ec
000067d0
0000224d
00000b27
ffffccd1
ffffff96
ffffed14
ffffe0e6
fffffed2
00002fa7
00007f1e
ffffc612
00002213
00004cd8
0000230d
000031fe
fffff0e2
ffffe8bf
fffff16b
0000308a
fffffa19
ffffc820
00000105
00003695
fffffa0a
ffffd872
ffffeb3a
ffffd73b
00006282
ffffe8dd
ffffe8f6
ffffd9c1
00002a63
0000010c
00002ddf
ffffeea5
fffffbf3
00002923
00001366
ffffdf5c
00000440
00002f92
00005da0
00000f72
fffff9f6
00000f08
00000785
00002b84
ffffd961
ffffede0
ffffa13d
ffffff46
00003eb1
ffffe536
ffffd843
000023ce
0000167d
ffffbe73
ffffe524
ffffe9c7
fffff3dc
000005e2
fffff9c9
fffff33b
00003593
00001c8f
000023f2
fffffb25
ffffceb6
000005a1
ffffcf24
ffffdf01
ffffcf3b
fffffee5
00001fcd
ffffdd93
000005e2
00001ad4
00007781
fffff87c
ffffa032
0000561e
00000eab
00002042
ffffee5d
ffffcfbc
00001ddb
00001568
fffff65a
ffff4faa
ffffdcee
00003b2b
fffffff1
ffffd371
ffffc9e1
fffff65e
00000938
fffffcb9
fffff50a
fffff986
00001aeb
000023dd
ffffbde0
ffffd3c8
0000132f
00003084
000025eb
fffffc9c
fffffbe8
00005810
00003062
000012aa
fffff7fe
ffffee5f
fffffd18
00002558
ffffe99e
ffff93ab
0000040a
00008430
fffffc23
ffffec7d
ffffb560
fffff340
0000479e
ffffe79c
ffffd24f
ffffdfab
00001542
00002e32
00003218
ffffc4af
fffffabf
00002f31
ffffd0ca
ffffc2a4
000036b3
fffff4f5
fffff305
ffffd95c
0000173a
00001e86
000025cc
ffffef77
fffff026
000025ae
00000f7d
000008b2
ffffefb3
fffff9fa
00001e4e
00003696
ffffcd4a
0000174c
000002a6
000018c5
ffffce0d
ffffeb7e
ffffc210
000014ed
00000da2
fffff565
ffffcf45
ffffeafb
000007c9
00000e62
ffff9e99
ffffe752
000013c7
ffffed32
ffffffa3
fffff24b
0000160d
0000449a
0000478d
00000be5
000007e5
0000030c
fffffa21
00000cb1
ffff85bc
ffffd203
00008300
000026f6
ffffe1cc
fffff36e
ffffcc35
fffffcc0
fffff41f
ffffb928
ffff9949
ffffea9f
00007009
ffffd9b1
fffff931
ffffeef7
00002dc2
000055b8
000004ab
ffffdc7c
ffffeb3b
00000e2b
00003800
0000012b
ffffde01
00000d2d
fffffd15
00001456
ffffd16c
ffffefab
ffffd22a
fffff185
000019b1
ffffd7a5
ffffdb95
00000d12
00000b93
ffffb878
fffff3a9
ffffe0ae
fffffa9e
fffffabb
000037a2
00000ed3
000013c5
0000080c
00003663
00001a6a
ffffd6ae
000003e4
0000336a
fffff3c0
00000efc
00001c52
0000228c
00001b81
ffffd3a5
0000110d
fffffe0f
0000127e
ffffff82
ffff9c14
fffff59c
fffffe16
00000921
fffff51f
ffffcddd
000020fb
ffffa5fd
ffffeb34
fffff554
ffffd26e
00002a6b
0000121e
00002fd7
ffffe7db
00000e80
00002a28
00001fcc
fffff880
ffffe783
00000ca0
fffff933
ffffcb46
00001672
00004033
0000386f
fffffe1f
ffffe844
00002271
00001c18
00000a4f
ffffde31
fffffcb1
fffff4b1
00004921
fffffbeb
ffffeb40
00000157
00002952
000007cb
ffffe905
ffffac7e
000004a9
00003a67
ffffe58e
00000770
ffffdd4e
00004242
00003656
fffffe4d
00005257
000001bf
000032ac
00000c69
ffffefb1
00000e28
000012f7
00007747
000017e9
ffff7865
00001e83
ffffeff8
0000203f
ffffeb27
ffffeef3
ffffe03e
ffffe6cb
00000806
fffff9b1
ffffd3ea
fffffa27
00000ed9
ffffbb36
ffff65e8
fffff5ca
fffffe05
fffff548
000005a1
fffff67b
000008c7
00002f8d
00002610
00004507
fffff023
00004418
ffffefbe
ffffd3fd
000002a3
000021d3
00000750
ffffcc1d
00000791
00000e76
00001498
00002496
fffffc7b
00001847
00002c7e
000054c2
ffffbc19
fffff111
00002a4d
00001c53
fffffcc6
ffffacaf
ffffece6
000045e8
000009d9
ffffda0d
ffffd0ae
00000434
00002366
ffffeb46
fffffeb1
ffffa903
00000f59
000057e9
ffffd1ed
ffff8021
00002a94
000027a7
000029e9
ffffd26b
fffff49f
00001f3e
000045d6
000005bf
ffffb095
fffffbf3
fffffe56
fffff0d3
ffffeec0
ffffe07d
00000ed6
000014d3
fffff729
ffffc0ca
ffffcf12
00000814
00002899
ffffdd43
ffff51b2
fffff4e3
00004654
00001ec9
000014e5
ffffd228
000013dd
000059e0
ffffd53f
000005aa
ffff9dab
ffffed7d
ffffe8de
ffffe6e8
000017c4
00000e28
00002cb8
ffffef25
00000d30
000036ba
00001036
0000022d
ffffc777
0000128a
00002940
000027fd
fffff1cc
00001456
00001f52
fffffa15
ffffec21
ffffd6dc
ffffc272
00007fa5
000006fb
ffffef67
ffffdc61
fffffd47
000011b1
00000fd6
ffffaa7d
fffff0ed
0000023e
00000456
000000a9
000002ea
00000249
00000fe4
000060e6
0000039f
ffffffa3
00002495
00000b00
00000f8f
ffffacbb
ffffe9de
00004089
00007432
ffffc489
00002230
fffff83f
00004305
0000047d
fffff698
ffffbae4
fffff2bf
00000c16
ffffe323
000016f8
ffffd48e
0000390f
00000802
ffffe289
ffffcf46
000020e0
00003386
00001592
ffffeb78
fffffbaa
00003c2e
00005577
0000131e
fffffa2b
0000140b
fffffab8
000014f0
ffffeda6
ffff8765
000006f3
00003ac1
ffffc36c
ffffc7c5
ffffab52
0000497e
ffffeebf
ffff8ace
fffff715
fffff58e
000005ef
0000010d
00000338
00000620
000021a9
00003253
fffffe1c
ffffd53b
00000b2e
000057d2
00004cf9
0000022d
ffffcbd8
00007ded
00000c47
00002a48
ffffe1e6
ffffdee9
fffff698
00000c53
000003dd
ffff87f6
fffffff0
00002e1b
fffffdb4
ffffdc9f
ffff831a
00000578
00003e4b
ffffedd8
fffffcbc
ffff987b
000041f8
000014e2
000000c8
00000a63
ffffc7f9
00003774
ffffe0e0
ffffbd80
000015ae
fffffc14
000002ab
ffffe22a
00000bcf
00000b81
00003c0c
00001439
00000717
00002285
00001ab8
00000851
fffffd5e
ffffd656
000053f7
00000a80
ffffe3db
00001750
fffff6c7
000012d9
fffff55c
ffffe7e1
ffffd055
00000d47
00005056
ffffef26
fffff403
00002fad
000016b6
0000114c
ffff8f75
fffff458
00003ef6
000003e1
00003bac
ffffbe11
ffffeebc
00003980
00008589
fffff53a
ffffccc2
00000493
00000c40
000040f0
ffffe92f
ffffc26f
000026c1
00001e89
fffff2fa
00000a65
ffff8d31
00000a1f
00000bed
ffffb02a
ffffa340
fffff586
000011ad
000004c3
ffffee63
ffffab42
000026fb
000009e6
ffffb8b6
00002010
ffffa1ee
ffffafa5
ffffa58f
ffffdeb3
00000921
00001855
00003ff9
ffffda25
00001aa3
00005bd1
00003697
0000108d
000007a6
000009c1
00001449
00002044
ffffe527
000026aa
000016b8
00000665
fffff497
ffffe0c4
ffffbed8
fffffeb1
ffffcbfe
ffffbf5a
fffff80b
fffff94a
00000202
00000193
ffffa329
fffff19a
000051e1
fffff1a6
ffffe45e
ffffdc14
00000d26
00002f01
00002dff
00002d2e
00000430
000044cc
00000cc3
000018d0
fffff164
ffffebb5
0000748a
000017da
ffffe4f9
ffffff40
fffffd4d
000010f3
fffff727
ffffc715
ffffb992
0000125d
0000334a
ffffec27
fffffad9
fffff1e5
000026d6
00000a96
fffff130
00002ae6
fffff51f
ffffd3f9
ffffe8a8
fffff23f
0000207b
ffffdcce
fffff4f7
ffffd8a7
00004653
0000298e
00004c0f
000033dd
fffffcd4
00001e7f
00003998
00000056
00000095
000030ae
000049aa
00001533
ffffbaa8
0000096e
ffffe495
00000e10
ffffd9b9
fffff91b
ffffd2cc
ffffdc8a
0000013d
ffffa945
ffffa37c
000023fc
00000d2e
fffff9ba
fffff4ce
ffffd308
00001c11
000001fc
0000188e
00002381
00003d85
000034c1
00002f93
fffff636
fffff096
0000228f
00004102
000010bf
ffffdd27
0000225c
000015fa
000025a7
ffffeaa2
fffff393
ffffc628
ffffeae5
00000d1b
ffffd60c
ffffcf44
fffff9f1
00003c16
fffff8a0
ffffb765
ffffe3ea
0000172e
00002065
0000074f
000000c6
fffff854
000014ec
0000190c
fffff964
0000121d
00001afb
00000760
00000869
ffffc4e4
ffffbff8
00001630
000017e9
ffffefba
000004fb
ffffd318
000024c3
0000103f
ffffbc28
ffffa863
fffffbf4
000031e9
ffffedc4
00000df6
ffffce4d
ffffff66
00003bb3
ffffe8a9
fffff14b
00000fdc
000022dd
0000a01e
ffffea90
fffff013
000076df
0000379a
0000327a
ffffe845
ffffede7
fffff034
fffff82d
ffffdedd
ffffa8d4
fffffdca
00003a26
fffffb01
fffff844
ffff88d7
0000073a
ffffee7c
ffffe731
0000042a
ffffe44e
000044b3
00001230
00000b3b
fffff648
fffffb73
00006054
ffffe5ea
ffffdc6c
ffffef51
ffffd352
ffffe632
ffffaf8c
00002e84
00003293
00002d66
00000dd4
fffffa54
00002186
00004821
000007f9
ffffeca5
fffffcbf
00004740
000027e2
ffffaa90
0000109a
fffffb8f
00002491
fffff17d
ffffd3d1
ffffc0d5
00001572
ffffe1d9
ffffce66
ffffb538
fffff9c2
00001e00
000020c3
ffffc9d8
ffffef26
00000397
000002bb
00000afd
ffffddec
000001f7
000048b5
00001e5d
0000011f
fffff4ad
000026fe
00000ed1
00000fa3
ffffe900
ffffd907
000007b7
00002142
ffffdd99
fffff511
ffff9911
0000201c
00000cb9
ffffdb57
ffffb4f3
00000014
0000259c
0000049b
00000da9
ffffdd89
00002cf3
00006b30
ffffdd29
ffffdc14
00001223
fffff1f8
ffffec2c
ffffab80
00001c9b
ffffffd5
000004c2
ffffd480
0000421e
00002d9e
000011e2
fffff290
fffff2f0
00001aa0
00000d4c
000041f0
fffffccb
00002a7c
00002d3d
00001637
ffffdad2
fffff881
ffffae15
fffff187
fffff8b3
ffff60be
ffffd84e
0000044c
00005e65
fffff3b5
ffff823b
fffff667
00003bad
ffffc6e4
ffffda37
ffffb13d
000033f6
00002204
00001935
ffffef33
ffffff7c
00000eda
00008c01
00000624
ffffc07d
fffffc2c
00006c8c
000008f7
ffffd040
ffffff65
fffffb75
00005519
ffffdea4
ffffe6d5
ffffc69c
ffffe297
000025a3
ffffdcc8
ffffe2f0
fffff437
00001c75
00001577
fffff2c8
000017b0
fffffadf
fffff458
ffff7282
000018c6
00001952
ffffb2bc
ffffe35f
ffffdff0
00000901
000019a1
00001cf0
ffffb3a9
000029a7
0000825c
000011a4
000010e9
fffff488
000034a7
000040cc
00000096
ffffb36c
000003b7
000010b2
00004a6f
ffffa5e5
ffffe885
fffff7b1
000001cb
ffffef10
ffffa1af
ffffed0a
000013e0
fffff977
ffffa5c8
ffffb8e9
fffff51c
0000263e
fffff7b5
0000024f
ffffcfe3
00000d7b
00004e1e
00003a4f
000012ca
fffffa68
000015e9
00007f62
ffffcf05
ffffdcd1
00001510
00006561
00000c23
fffff685
fffff5ab
fffff129
000049d1
00000674
fffff75c
ffffd18f
00000adf
000017d1
fffff068
ffffe84b
ffffdfc6
00001235
00000885
000000ee
ffffec01
fffffd3d
00002376
00004e4f
00001800
ffffe01e
000017a3
000002a4
00000ac1
ffffda33
ffffb9a5
00000fec
00006941
ffffe78d
fffff19f
ffffec1f
ffffde9f
000006d3
ffff7bd3
ffffbb9a
ffffe51c
00000de7
fffffb55
ffffb02c
ffffdf72
000018f9
00005bc3
ffffe1fd
fffff3ce
00001252
00001517
00002a77
00002c90
ffffe4c2
000045f0
000037d6
000011fd
ffffea93
00000443
ffffdea2
000010fb
ffffe889
ffffd8e5
00000716
0000473a
ffffef3b
ffffe42b
ffff86d2
ffffdcd7
00000899
ffffd781
ffffc1f9
fffffc93
000004a5
00001e14
00000dda
ffffe79c
fffff63d
00003004
ffffbd9f
ffffee30
000001bd
ffffeba3
ffffcfef
ffff93ba
0000161e
000035fd
00002366
ffffb5c1
0000061d
00002830
000035d7
0000017e
ffffdeb9
0000119a
00004874
0000354b
fffffa56
000021c6
fffffdc8
00001843
ffffd214
ffffe778
ffffcd48
00001f9f
00002121
ffffe5d3
ffffc257
fffff78a
0000157d
0000125f
ffffc5e6
ffffb647
000013f1
0000159f
00002cd8
fffff1bc
0000090a
0000374e
00001db4
ffffe213
000017e9
00001a9c
00002c0f
000016a2
ffffae22
fffff942
00003742
00004279
ffffe2f4
0000069f
fffff399
0000062f
ffffed60
ffffea46
ffffad23
fffff765
00006485
fffff95b
fffff13b
fffff7dc
00003abe
00000960
ffffdda4
00002148
ffffd821
ffffaf44
ffffbf7c
fffff5b6
fffffab8
000002f1
ffffefa7
ffffd12e
0000202f
000050d6
000021d1
ffffecdd
ffffed6d
00002b49
000028f6
000005f2
fffff80f
00008e7e
00002726
000029d6
00000088
ffffe7a1
fffffc1f
00000474
ffffe95d
ffffcd49
ffffc50e
fffffdb9
000049b4
ffffe98c
ffff4e4b
00001532
00003a1f
ffffb22d
ffffd72c
fffffc4c
000008e3
00002ce7
00000ea0
fffffed9
00001ce0
00003595
000013a2
fffffd64
ffffe8fd
000010c1
00006d85
fffff3c0
fffffb6d
00002923
00000501
0000085b
ffffd35b
ffffd19e
ffffc420
fffff7f1
fffff171
ffffac1c
ffffa067
ffffea15
000023f5
00000888
0000079e
00002018
fffff368
ffffdf51
ffffc643
00000ef1
0000044e
ffffe2b4
ffffd4bf
ffffec06
000020f6
00001452
00000630
000002e9
fffffcab
00001f7d
000007fb
0000081a
fffff787
00002c44
00005cee
fffff9d3
ffffd3f3
000010ba
000004a4
000030a6
fffff368
fffff937
ffffc3b1
000017dd
fffffcc3
ffffda29
ffffda05
00001398
fffffe83
ffff8e01
ffff9c1e
fffff17f
00000609
ffffe726
fffff695
fffff0c1
000008b4
000004d6
00000825
00000502
ffffeea1
00002526
00008220
ffffef11
ffffea61
000016fc
0000306f
0000191c
fffff200
fffff60a
ffff9561
fffff912
ffffd608
ffff9cc4
ffffde8d
0000098d
fffff6bc
ffffca6a
ffffc925
ffffb18a
0000857f
fffffd37
00000056
ffffedb7
00000473
00002a88
00003f1d
fffff328
00005991
00001b82
0000067b
00001879
ffffe3d0
ffffd70e
00003d9f
00001a6e
ffffd99a
0000079c
fffffe46
00002b77
fffffac5
ffffac50
ffffa4ea
ffffef16
00001178
0000003d
fffff650
00001086
000039b5
000006c1
ffffd703
ffffe5df
fffff18c
0000166a
000014bb
ffffe981
ffffe762
000027a0
00002f60
00000615
ffffdd9b
fffffa72
000001ad
fffffd91
ffffebb1
fffff5bc
00001115
0000578b
000002d7
fffffe8d
ffffe414
000039cc
00002229
ffffda11
ffff9e97
fffff470
00002dd4
00000994
0000171a
ffffe6eb
000009d9
00001a56
fffff26f
00000c9a
000015d5
ffffb460
ffffed34
fffffc1f
000028f3
0000057b
00000b4e
ffffe4ec
0000064e
00004d54
00003287
fffffbd6
fffff046
0000031a
00000c81
00003484
ffffcb90
00001023
000039b6
00000f14
ffffd7ee
ffffdce5
ffffd2d5
fffff299
000021a2
ffff850f
ffffd9de
fffff5b8
0000143f
00000b56
ffffc4b5
ffffe2a1
fffff997
fffffbdc
ffffe55c
ffffe8c1
00003370
00003762
00002c4e
fffffdf9
fffff52c
00000e56
00001925
fffffa3b
ffffe4c5
fffffa8a
0000386e
000013ac
ffffcb18
fffff61a
fffff8f2
000024f6
ffffee68
ffffdf26
ffffe8ec
000000ae
00000c32
ffffea4f
fffff75c
00004682
00001a60
00004e11
fffff94c
00001102
00000877
ffffafcd
ffffbe8f
ffffedb6
000009d2
fffff7e9
fffff8f6
fffff7dd
00001d0f
000022aa
00002f42
ffffb4c0
ffffe3e2
00001e99
00001b7e
000006e9
fffffbf7
0000763b
00001ee2
000011e6
ffff9332
fffffa99
fffff7b2
0000395c
ffffe89b
ffffc8df
ffffeb67
00002f49
fffffdcb
ffffbe30
ffffb8d4
00002a85
0000313f
ffffd91a
ffffb7a7
ffffdcb1
00001df8
000003de
00001979
ffffce8d
ffffe3f7
00000b76
000033be
00000bb7
ffffef49
fffffe8f
00001fc4
00002882
000007dd
00003919
0000011a
000021eb
ffffe5e5
ffffec60
ffff9c9c
000014a4
0000087b
ffffa94a
ffffcc7e
fffff871
00001fbc
fffff106
00001373
00002a8f
000019fe
ffffebd2
ffffe4a8
000004bb
00001747
ffffe0d8
ffffc718
fffff3c0
00000dea
00001a6c
00002e73
00000ae2
fffff885
00008046
0000078d
ffffbce1
00000187
00000e2b
00004c14
000027ec
fffff8c9
00004ac5
00003752
000081ff
ffffd8ed
fffffd5e
ffffa106
000005c1
fffff727
ffffc89c
ffffd81b
fffff558
000000ce
ffffef1d
ffffebfd
fffff757
000012dd
fffff840
ffffef3b
fffff20b
000014e0
00003bad
00000022
ffffea61
00001625
00003541
00003627
ffff75d8
ffffe3d2
000072f5
00002a0a
000008be
fffff47b
fffffe95
fffffd27
00000534
fffff1d2
ffff9046
ffffda96
00001b40
00001541
fffff5ae
