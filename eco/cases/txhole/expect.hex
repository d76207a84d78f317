1001dfb0
006d001c
0083004d
ffebffdc
007c0009
ff1f0189
ffe40054
ff340053
ff7b009a
ff19ffa1
0130000c
fd75ff93
018d001d
002a006f
fff20000
fddbffd0
ffa70055
0028fffc
01230125
ffa50083
ff9afee5
00740018
fe7e006b
ff9afecc
ffdb0055
0032febb
fff20024
ff94fdc8
ff56fd3c
0118fef5
ff6b01ae
ff73ffc9
ffe6ff57
002dff91
0081ff4b
ff2601d8
0065ffce
fea6fee0
fee30150
ffb7007f
fe74ffe9
01910086
0058ff86
ff1a0061
00bb009b
0075ffb1
feaa005b
0185ff9f
ff15ff94
009fffd3
ff3bffeb
00890241
ff30ffbb
00850152
00e401e6
ffadff25
ff36fee4
00c3ff6b
00ce00ef
fe13fe61
01480078
0024febf
0048ffcc
00c9fe05
fefcffc4
0056fffc
ff9f0013
ff9b006a
02b40114
009300ce
0124ff94
ffdbff2d
ffe5013f
01dafe55
fe8600d8
fe8900ea
febaff83
ff6a00c6
ffcfff8a
00fa01de
016b0099
fe7effd6
fff50134
ffcbff6f
ff28feb0
001f0088
0016011d
01c0fd65
0075fde6
fe63fe72
0135ff20
0031002c
fe64ff45
fe44ffb3
00ceffb7
0088ff3d
01700112
0092013a
fe330081
ff9901d5
00d6fe4b
ffe0023a
02c7ff9c
00450154
fdfc0154
005cff6d
fff8006d
fff1ff50
00a100ca
024602a1
000affe0
015000e2
00480030
ffa8fffc
fe50ff13
ff8bfef8
ff69ffff
ffe2fe1b
004e000c
00720092
006801b7
ff46ffd6
ff910133
febe013c
007effbd
feddff5f
ffe40187
ffd9013b
002701f9
0177fc81
ff67ff2d
01b8fe6a
ffe70078
feb0ffc6
02d3ffc6
ffc5ffca
ff5efee6
ffecff63
00c9ff11
ffe4003d
febdff88
00ce01ab
0117fdbd
fffe007e
011400c7
0022ffe4
007afff1
00e2ffcb
fe7cfe30
ffd0ffee
ff3afe29
026e00c3
0086ff0e
00d2ff4d
000bffdf
008500bf
001b0155
ff25fdd1
fffdff5d
00b100b2
ff57ff5f
0012ffcc
0003fe81
01b500d9
0128ff4d
ff2eff2b
0087ffe2
00dd011e
00d90093
0098016e
fff30139
ff70ff03
ff7201e8
ffda0011
fefc0072
0060014b
008e0026
ffb20046
001401cd
00f201cc
01bc0061
00d6ff5b
ff03ffe6
006b010f
0088fdd3
00beffcd
feee0035
ff12ff3d
013d0282
0040ff02
ff2700db
000d016a
00da0089
003bfef0
00cb01c8
ffa20096
ff71ff55
fdb200d0
ffceff9b
011afe55
ffda00c9
001d0223
00b1ff87
02570084
fff4ff0f
ff33ff6a
00800017
fea1ff56
ffb001a7
0026ff9c
0109018a
ff55005a
fe9b0117
016d004d
018bffd8
014cffa8
006fff6a
ffb6ffe7
002400e2
fe0dff5a
ff5501a3
0061ffbe
00b1ff4e
fe920085
fe49006c
00ab0016
ff56fe75
007d010f
00390130
00c7ffd3
ffe6fe17
00260056
fe92ff3c
00ccff4e
0160003c
ff3e0100
00f10009
006201be
fed3ffa2
00a3ff18
ff810119
003e0161
ffe6007a
00dffe54
000700df
007b00a3
0105ffdb
01170025
006b0050
00c8003f
00d00024
ff9dffe8
004500a4
008300a0
0051000a
ffc0ff9a
0126009f
fff9ff7d
00030156
fe95ff80
01a9ff97
ff4b001b
ff4e0048
ffe4ffa4
010bfe5f
02cdff56
006c004c
fffeffc8
ff77fe4c
ffb5ffc1
005dffc9
0062ff7e
ff1b0048
fff8fec7
01f600d8
fe69fefe
ff3dff8f
ff51fe0c
ff3900ab
00590089
fe8bffb2
00b9fece
001a0137
00780033
00d3fd89
00fdfe3b
ffddfed6
ff990042
010bffa0
ffc801c5
02130196
ff5b0128
ff020034
ffdc0081
ff40fec8
00df001a
0025008f
ff7d00e9
0004ff9a
ffc3feab
fff30032
ff4eff01
009bff0b
0006ffd9
00a10021
01430007
ff1700af
ffacff64
011a00e0
fe8cfe40
0064fee3
fe2ffebb
fed6ff70
feedfedd
ff9a0160
fe4cff5d
002d00f9
ffe40026
0041ff6c
01a9002b
002a00f0
0097fe89
0068feea
ff65fea6
00000152
ffa80238
ff14fee7
fec000b9
005700d1
003a00cd
009bffee
ffd40093
fe4c004f
fe6b013a
ffa9005a
004b007c
0039ffb6
0011008b
ff89fee2
00240053
00790113
015a0076
ff21006f
ff87000d
ffbc0010
ff42009f
01b4ff98
fee1fe23
00e500e6
feedfe09
015d009c
ffd00001
fffc0007
fe970090
fdcf0077
ff1dfd1d
ffa601cd
00920089
006eff91
00190042
000a007d
0171ffd4
fe4f00ae
ffa900d8
fed500dc
01ec0053
0061ffe4
ffe40082
02000041
006b00d6
ff89ff26
ff20009f
00b6fff0
01afff76
003e01ae
ff5800c0
fef2ff65
fd5bfe3b
fee4001f
ffd900b2
ffdc0070
ffa2ffcb
fee8ff25
00ee0132
fee6ffa9
fe7b00bd
00befe9a
00dafde5
006bffb7
00ab0023
00defeba
fff00082
006601b0
ffaffefe
ff3f006c
001e0166
0053fee8
003e0002
0095016f
008f005f
017701fe
0286fee9
ff7dff98
ff62ff2e
fff6ff54
01d800d4
ffbaff81
ff55ffe7
003d010c
00adffa0
ff51fef1
ffc5ff7e
fece0072
00eb00cd
fecdfe3a
ff47fed0
ff94ff2c
0034ff74
01850063
004aff0c
ff7d014b
fd6cfecc
ff900073
00c70019
fff60058
feddffc6
00b401af
ff9501e2
ff6600b9
ff200022
0069004a
ff6801bc
0061ff7d
ff56ff8d
010d0162
fee8ffd3
005300af
ff670020
fe7c00d3
0194fff4
ff48fffa
009cffef
004c0049
ff6f0147
ff72ff00
ffe30190
ffab01d4
00a8fd8f
00010177
ffffff52
ff8e007f
fff50051
00ccfeed
ffbd012b
00dd0199
011d004e
00fe0204
fe8cff91
ffdefdab
ff5cffc3
00c10032
0017fe77
00630085
004cffd1
016900a8
ffaffd1e
ffa2004d
ff60022a
0116fe93
ff2601f5
004bffdb
01720127
00820126
013f0007
ff23feac
01a3ffac
014e0130
fd64fffa
017bff89
00fbfebe
fe87feab
fe90003d
00b50068
ff320164
00910038
ffd9ffdf
ff1dff80
0135ffee
ff0ffe53
00270036
0171fe43
ff8fff3d
000fff47
fff7001f
00bf0012
0091ff74
ff36ff35
fe9e0065
00e1ffbd
006dfe64
ff7d015e
ffe4ff88
0113ffdd
0041fee9
00acff63
fde400c8
00e4ffde
0137fee0
0000001a
0007fef1
ff6dff45
007dfe02
010cff10
01900099
ff4f004d
01280045
01a2002f
ff79fecf
0022feee
ff3600a7
ffb6fdbc
ff9aff89
000afea9
0168000c
00520110
000fffe9
00d5019b
fef7005c
00dcff06
ff50ff52
ff090114
ff67ff46
fff602ed
ff9f0077
00f90000
01ca023b
007dff14
00ba01ae
001efff6
ffafffe4
ff57fffb
fe7d01d5
ffc3ffc1
006fff82
fee9ffe4
fdc3ff03
008b007c
0291010e
fff200f9
ff16005a
017a00ce
0072ffd8
012dffd0
00a80140
fff70187
000f0219
feaf006c
fee40013
fe6dff47
0037fffb
ff1901eb
0020ff82
00befe05
ffa4ffd0
0047ffb1
01110154
fe9f002f
fe97ff67
01f20075
fedaffb1
0147ff8e
0048fe79
fef0007c
ff940228
00730157
ff3eff06
001500dd
002f014a
00210212
ff2d00e4
0037ff1d
ff55000c
ff9effaf
00850029
fe0ffeab
00be004a
fffeff7d
015500bb
feb3ff7a
006e0023
ff6cffc5
fd7bff02
fef101f6
0142013d
01b700bc
019600f1
ffc70252
0053001d
fef6005c
ff4a0170
0013ffe6
0045ff51
019dfebb
009eff1b
012b01bb
005200c0
0045ffd8
0017fee7
008afdd1
003cffd3
ff520005
ff770005
0040fec6
ffb3ffcd
ff860071
0196001e
005efe0b
fe7ffe7b
fe8effec
00d9003b
fe9a0139
febb015d
feaafed3
0145ff8a
0094008c
00580155
ff9c0095
ffe5fefa
fffc0133
01280162
00fe0139
0121fe14
00aafe20
014dfeb8
011c00d7
0176feef
ff4afe33
ff6a010b
00500078
ffc9003a
0098ffb7
00a3005e
ff410158
002bff91
004aff9a
ffad0222
01b10089
0014fff6
0241fe32
003000bc
fffc00d6
0010ff1a
01020133
ffe8fe41
01200168
01c1fd98
00fdfec0
008c017b
00d80102
00e6fe1f
014cfef0
fedf0059
0020fe82
0127fd58
00c600d6
ffe401c4
004e01be
00080041
fee70173
011e00a9
0070012b
00d1fdcd
00f60045
009101be
ff6f0134
0006ffd1
feb0ffde
ff9c0144
ff6e006d
febaff82
024f0149
ffa90108
fff90076
00d4fdcd
ffdc001e
fe8b0067
011fffac
ffc2fff8
0057fe63
0048ff13
0222ff63
0058ff90
ff200125
feb7ff23
ffd1000b
ffe9014f
00ac013b
ff9e004c
0077fff8
fe49fe70
00e30049
fea201bb
ff20fd2b
012400e7
ff6f00f6
00940068
001f009a
ff4200b8
014100a8
ff9700c8
ffeafff8
00430018
00de01ee
009501e3
000d007d
ff33ff95
00daff79
01300020
ff7b0041
fea40028
ffc60168
ff26fe8f
00ac0136
ff57008a
009f0018
0024001c
00a20043
01e0fed8
003a000d
febaff46
002c000b
ffd2ffeb
ff90fe65
01620011
01abfeca
0025ff7b
0104ff3d
feb400e8
0090ff18
00cafe48
fefc013c
fdf1fec0
0073ff88
fed90172
fdea00e7
ff8c00e7
001900f1
ff16ff47
01d3fef4
ff33fff5
01a400bd
00e300a6
008ffdc7
ff8a0038
01650080
ff48010f
ff6100f5
ff23fffe
0002feca
ff200189
ff03ff43
0036fdc3
00bbfe40
fdc90061
00ceff6a
013dfee9
012cff9b
ff0a0073
00f2ffe1
ffdd012e
018b01e0
ff0601fb
ff1dff60
ff63fe54
005dff89
fda0007a
ff29ff3a
015cff25
fe060004
fe62fe8d
00400013
0015ffab
00a2ffe6
006fffac
fe6b00b3
ff72ff78
00be018a
ffb200d6
00bffff4
0245fec3
022bffd8
01dbfeab
012f0010
0138ffd4
009a0085
ffb1feac
0016ff0c
ffce0067
fe7effb7
ffdaffc9
ff9200bd
ff57004b
ff3efef1
ffc8fff4
008bffbf
febffe98
00caff22
ff4bff66
0044ff33
0108ffd3
ff120144
ff0cff1e
00010098
01370182
ff53009a
001bff8f
00c70060
0046febf
0200feee
ff240013
005d00d8
00fc0072
fec900c5
00a9ffdf
ff30ffb8
0184000c
01a0006d
fd2300b9
fec4fee4
fe81ffd7
00140197
ffb7feb7
fefd0159
01620020
0073ffa6
ff2c0015
0029001b
017700ec
00ee0024
fe25ff65
ffa00132
ffdf0033
fe8201ef
01900124
fdc400d5
002a008c
ff7600ec
006400b6
0059000d
013bfec0
ffe900ff
ff2e009c
006f010b
ff340062
0107fffc
011600f9
0158ff16
ff78ffd3
0119ffcb
008c0047
ff47006d
ff68006a
fee3ff5a
00eaffcb
ffd5febb
003a0005
ffdcff9f
0222ffa9
00edfddf
ff1f0101
0077fece
0046ffe7
ff8c0122
fffb0064
00d30026
ff8bff36
017600b4
ff0cfe55
fed5023a
ff9ffdfe
00210140
ff44ff4c
fe5800be
ff3300fa
00c7002c
fea80056
ffb2ffa7
0094fecd
fd430024
000b00ca
00ae000f
fe11ffc9
fdd10057
004efff4
fed200f3
fe85fe80
fefcfee2
002100db
ff3400f7
0155ff40
01baffa1
016c0078
ff7a007c
ffa201f5
005eff11
00440298
ff9f005e
ff87ff8d
ff690041
feeffe8a
00d1002d
001ffe73
0011fea7
fe0d0116
0092012f
00a900fa
0127fef7
00daffcc
fff20095
ff85ffa1
ff9600a7
ff6f00b8
00260030
0077008c
0180fff0
001d00f7
0097ff19
00fbffec
0090ff8d
003d0093
0029ff14
017c0079
ffa2fd88
011e0016
00d9ffd1
fed30006
0005ff29
002a0043
012b00cb
ffdb01df
ff3f0149
ffb80126
fe8a0029
ff51ff02
00c000de
ffa40077
003afeec
0082fdcc
ffeefe02
01a3000b
ffeaffdf
ff8e00d6
fe5e006d
00d6fdd8
0039011e
0030015c
00bc010f
ff320064
feba0162
fea2007e
ff570011
ff5d002e
ff7d005d
006bfe7f
ff20ffa9
ff7cfde0
00ebff11
ff1aff2c
008900ee
ff1dff99
ff9a00bd
015a00bd
ffc300b6
ff6eff18
006afe91
fef100de
011aff34
ff63fe0d
ffd1ff75
ff1bff66
000e0070
0018012b
fe530038
feda0172
005dffc4
ff22006b
ff3a0155
01410017
00770178
004affa9
01b500da
004cffe6
01170051
ff350039
0089fee3
ff9b0061
ffca0063
0050feb7
01160048
ff680024
01080042
01e90012
ffd6fe85
019bfffb
ff54ffda
fefc0058
ff9d00fc
ff15ffba
ffee001b
ff530050
ffac00a0
006c00a7
feba01d3
00920008
00e800fc
ffba009c
ff3000dc
00c8fff2
0021ffa1
007eff3d
00a5003c
008601ca
0134ff0a
ffb8ff01
007100f6
ff2cfff1
ffe0ffda
001c003b
005cfff5
ffe30009
ff920003
006fffd0
0002ffab
001f002b
00500014
ffdcffee
fffc0012
fffeffff
ffdeffc8
001a0038
005b00b0
ffe4ffd2
00210035
ffba005f
ffcdffdc
005c0075
0063000c
fff90002
006fffe9
ffda000d
00070004
00340020
0043ffc4
fff9ffc7
fffeffc8
0051ffe4
ffc20074
fff0fff3
ffa80054
00200035
fffe002d
00390091
00370002
fffd0014
ffc2fff6
00150002
0029ffbc
000afffd
ffed0009
ffeeffeb
ffeeffa4
0001ffab
ffd4ffde
ffd8fff3
000c0033
ffe80053
ffd3ffa5
ffcbff80
00a30001
ff4a0005
ffdd0056
ffddffef
ff8affef
fff1ffac
ffa6ffbb
ffdbffce
0015ffb6
ffeeffe5
0048004a
ffbfffda
fff6fffb
00250019
ffd5ffd0
001e0021
0050ffe1
003bffdd
0039002c
fff6fff8
ffab0010
ffeaffc3
0026003a
ffd2ff81
fff5ffff
ffae002b
fff8000e
ff9fffe3
ffa0ffbd
fff60025
004f0015
00280029
00440083
ffeaffed
ff95ffea
000d0007
ffdf0010
fffb0069
00530017
0051fff5
ffe2005e
ffbd0069
ffdffffe
0040ffde
0020003c
00190031
00200003
fff4001a
0034fff2
ffb2ffed
ffe7002a
fff1004e
ffd7ffba
002e003a
008c0001
0050ffee
fff10053
ffedfff9
0018ffe8
ffb1ffea
ff550005
ffc2ffd4
00220023
ffcbffb7
ffbb0025
0024004c
ffeb007a
00540008
0004ffe4
ffcbffcd
ffe80009
002affe0
002aff84
0026ffc6
000d001d
007effb3
ffcc008a
000b0001
005e008e
ffef004a
007700a2
003cffdb
0061fff7
0009ffbb
0015fff4
ffdaff88
000dffa4
000e001f
ffea0008
ffdd003d
ffdd0031
ffa0ffdd
ffbafffd
0045ffd9
0040ffc4
ffa4ffa0
ffe9000b
ffc4005b
0011ff95
ffe0fff2
002ffffc
0066ffa4
0023ff5c
ffd4ffa2
ffa3ffa4
0033ffef
002dffec
0017004e
ffd9ffbc
00130027
ffb8002e
fff0ffd8
ffe2005e
003c0023
0024000c
fff40022
00790038
0001ffe7
001fffc6
001aff82
fffdffec
0004fff0
002affee
ffde0013
001f0016
00260027
002b0060
0012ffbd
ff9d0019
ffe00022
ffec005f
ffbb001d
ffde003a
ffdd002f
fff0006e
004a0006
ffd30057
0029fff2
0019ffeb
ffa1ffc4
00010002
002e000b
00560014
fff9ffdc
0057ffc0
000affc6
0005ffe5
0022ffed
003effee
ffaeffa2
ffb6fffb
ff90ffc7
ffefffea
001fffd5
ffcdfffd
ffbf0026
fc4703aa
0039005d
00150044
ff68ffac
003a001a
00400030
0004000a
005d0061
0016ffbd
fff4ffcc
fff3fffe
fffaffbd
ffd9ffb5
004bffb1
000d0003
ffff0020
0006ffe3
ffbcffc1
005cffe1
00460034
00130021
005affcb
ffc3ffe8
00020060
0027005e
0011002c
ffc8001f
001a0034
0034ffce
ffbd000b
001b001b
004cffae
0001ff92
004b0027
fffbff9d
009a0051
003affd1
0009ffcd
fff0ffea
ffcf0007
ffbf0008
0025ffd8
ffa80010
0014fff3
fff4ff93
ffd80014
ffccffed
0014fffc
0044ffe9
000c0041
ffc7fffe
ffecffd6
fffdffe4
000cff9b
00000008
ffd30001
ffe1000f
ff51002f
ffc7ffdb
ffbafff3
ffea0020
ffbbffd4
ffca0056
fffc004b
00070006
0003ffc8
ffe50032
ff88fffd
ffe8ffd7
004dffdb
0018ffe6
fff8ffbc
ffbbffe1
00200044
ffb5ffcd
ffeaffa0
ffa4fff3
fffeffc9
ff80fffd
ffd3ffa9
006bfff6
0038003f
003fffce
003bfffa
0014000b
000eff8f
0012ffd8
ffee000d
006b0023
00e5ffe9
0035ffec
ff9c001c
0066003f
0075002d
fffc001c
ffc7005e
ffb60001
ffeeffde
ff5fffbc
ffab0002
ffee0006
001d0070
ffe7ffcb
ffe60041
0013ffc1
0030001c
00420039
00110012
005fffbc
0032ff8e
0079ff80
00b4ffe9
00520058
004c003d
ffceffd3
ffdd008f
ff980014
ffe20011
0011ffd3
00b2ffcb
000cff70
fff30017
ffe90004
ffe1fff5
ffe2ffef
ffa0001a
00070008
0003fff5
0057ffaa
ffb1ffdf
001effc8
ffb9ff79
ffcefff1
002d001a
001f0015
ffbb0012
0050ffb6
0011ff8f
ffbcffdd
00440002
00070047
00060018
ffde0064
fff0fffc
0018ffdd
ffe9ffd9
ffd2ff7e
ff99001c
00090038
fff90015
ffb2fff7
fff10011
fffeffe5
ffd3ff9b
ff9affce
0001005c
002effae
00040046
0019007b
ffc4001b
ffb6ffe7
ffd6003e
ffe8002c
00380022
000c002c
ffcc000d
ffc4004d
0003003a
00660011
ffe50030
0025fffc
003e0025
fff6ffce
fff90002
0023fff4
ffbe004d
001a0010
002d0033
004d0021
0003ffd8
ffbfff97
fff3ffde
000c0036
000fffea
ffd7fff0
00270069
00340004
ff93ffe6
ff98ffc4
ff9b002a
ffe90089
00500068
0040ffbb
ff90fffb
ffc2ffe2
0016ffcc
ffe6fff6
0006002f
0012fff6
002affec
ffe8007f
fffb0061
fffffff9
fffaff8a
00130003
00330010
002e004e
ffd5ff98
005e0028
ff71ffb4
001c0020
ffda005e
0054ffee
ff910058
0013ffbf
0074fffd
002cffed
0025ffd9
ffcefff8
0015000c
0034ffb7
0013ffb0
00630057
0044ffb2
0012ffd8
ffddffea
0005ff84
ffe2ff90
ffc9ffd7
ff8aff93
ffe6ffec
0009fff2
ffce001d
000d001e
ffe10018
fff40011
ffd5ffd7
00400024
0080ffc6
0004ffb4
ffd9ffd1
ffd5ffda
004fffa1
00440067
0059ff80
003b0029
002b004f
ffcfffa8
ffbc005f
002e0053
ffb3fffe
0055ffbf
0010ffb2
001d002b
0032ffda
003e000b
fc500366
fff7002c
ffbcffdc
0051ffc9
007c0066
002a003e
004f000b
0050ffb4
0080ffec
0025ffe1
00350001
001affad
ffc7ff82
fff2ffcc
ff94fffc
ff8bff76
ffd70007
ffeafff1
0002ff83
ffa2ffda
ffb5ffa9
ffc20053
0014ffd9
0015ffb0
005d0002
ffc80041
005c0019
ffce0015
0032ffd5
ffe00009
002c000e
0067001c
00820017
00170017
ffde0040
ffccffbb
ffacffed
002200b0
fff6fffb
005e0045
ffea0001
fffbfff7
0009ffa1
0022003a
004c0012
0086fffd
ffeffff1
0018ffb0
004effcf
005fffdc
ffe6fff5
0028002c
0046002e
0011ffbd
0030ffa8
fffbfff2
ffbd0042
0014ffd4
ffd1ffd1
ffd1ffe3
005c0063
004a0049
0027ffdf
0061fff5
0031fffa
ffc60017
ffe00038
ffbd0040
fff10053
001fffda
fffaffd8
ffedffd8
0047ffc0
00140034
0005fffd
fff40023
ffe1003a
ff890044
ffeb0016
ff810013
0034ffdb
ffacffcb
0062fffc
ffc0ffdf
ffd2fffd
ffb60011
ff8d004f
0017002a
000f0058
00040019
ffdf001e
00540005
ffb5004a
ffd5ffd6
ffc7ff51
fff6fff4
ff84002e
000cffcb
003afff9
00670001
ffd50066
0043fffe
00560070
00400001
007bffef
0030ffc0
0063001f
fff4ffa4
ffee007c
00240026
ffad0065
ffa2ffcc
00020086
fff5ffba
0027ff41
000b0072
0074fff8
00210045
ffdf000d
000affd2
0034ffaf
0073000d
ffa30029
0069ffc4
ffe70016
fff2ffde
ffc5003a
ffe70082
001b0004
003c004a
ffed003a
ffdeffdd
00460053
ffcb002d
0072ffb3
fffe0037
001fffe2
ffea002c
ff95ffd8
0031001e
00330057
0015ffc7
0030fff9
ffbffffe
00100039
ffc50045
ffe30053
ffce002e
fff0ffdb
004c0020
0073000a
0033fff9
0043ffb6
001dffce
ff8cffea
fff6ffec
ffeffffd
000bfff8
ffb9fffe
ff9dffa6
0058fff8
ffe4ffa5
ff92ffc0
000dffa7
0002ff9a
0019002a
ffb5ff92
ffdcffc6
0076001a
ffbe0013
00360043
ffaa0032
ffda0014
0060fff7
00750004
0002ffc3
ffd80029
000d0032
ffa0ffe1
0043ffdd
fff40011
ffe2001f
00180045
00830047
002ffffe
ffc7ff85
ffd4fff6
00060007
002bffed
ffe0ffab
ffc0fffe
000cffdf
001c0098
ffe9ffc6
ffd90050
ff63ffcd
0006000b
0019ffd7
0052ffce
0025002b
0020ffbd
ffe0ffa9
0027fff0
ffebffad
000d0009
ffcf0047
ffbd000d
0059ffaf
ffd3ffef
ffd2ffd0
ff90ffb0
fff70015
ffecffed
ffb1001c
0019002a
0024006c
ff94ffd4
0041fff0
ffea0024
003b0044
00180039
00100012
ffd90017
00550032
fff20025
00510007
ff76ffbb
ff89fffd
0011ffec
009d0063
ffe3ffd4
00080008
00310005
0008ffa1
ffc10066
000a0001
fffd001f
0021ffbf
005e0014
0050007e
0002ffe1
005a0036
00100053
0078ffc3
0001ffba
0041fff0
ffff0002
0087000a
ffb8ff9e
ffd0ffce
ffe4ffd5
ff88005b
ffd9001f
000b0008
fff5002c
fffaffce
ffdfff96
004d001a
002dffe4
ffe60000
001affff
ffff0075
0025fff5
ffd0000e
006f0047
fffc0043
000afff9
0042ffc9
ffd2fffb
0018ffc4
0037ffeb
ffdeffdc
0006ffd1
ffe3ffe8
ffc2001a
fff20020
ff97ffeb
0033ffa0
002f0037
ffbfffe3
fff7fff8
00210036
00200061
0050ffec
ffbdffc0
fff0000e
ffe0ffe3
00160022
00040000
fff1ffc6
000dffdc
0044ffff
ffedffd4
ffa0ff97
ffe9ffcd
000a004d
ffefffe7
0004ffd7
ff88ffe9
00270011
ffbcfff7
ffb80034
ffd6fff0
fff80016
00440030
002affc7
0022007c
0006ffde
ff99ffcd
ffa4ff75
fff2ff73
fff5ffdb
ffad0004
ffd60079
ffc3000e
0002ffeb
ffa1ffdb
005b0056
ffae0060
ffb50003
ffdaffec
fff1007e
ff8e0044
ffba00a8
ffce001d
ffd6003e
fff5000c
0037ffec
fff3002d
00310029
002afff3
0031fffe
fff1ffa5
002eff7c
000dffa8
ffdbffbd
0047ffbc
00520011
ffdf000b
0022ffbb
0005ffe2
000b0023
000bfff7
ff80ff97
fffaff5a
000f006a
ffc60013
007affc8
0045fff1
0088ff84
fffa0003
ffdcffd2
001bffe0
ff660008
00e7ffe4
0024fff7
0009000c
fff2ffe2
fff50016
ffebffbf
0000ffb8
ffee006d
0009ffea
002d004b
003dffd2
0002000d
ffabffca
ffbd004b
ffcaffcb
0012001a
ffdaff9d
ffdafff1
0030fffd
00130008
ffffff9d
ffda0002
000b001d
ff9cffc1
004affe7
004cffdd
0001ffc4
fff3ffbe
ffc3ff2b
ffe4ffb9
0021fffc
ffd3ffc8
ffe6ffa6
0038004d
fffd0062
00bbfff2
002b0015
ffacffb3
ffb3fff3
fffb0033
0011ffdf
0004ffec
00310007
ffb400a0
00360049
00340003
0003001c
ff99000f
ffc10026
0028001e
005b0064
ffd70055
ffb1006b
fff8003c
fff90009
ffedffff
ffcd004d
ffe80027
0028002c
003cfff2
0025ffe6
ffed000d
0007ff70
ffd50000
000f0019
ffeaffdb
ffec004d
ff77001b
ffb8ff9b
00150015
000e0061
00190043
ffbf006c
ffde0081
0058ffec
006dffca
006afff8
0058000a
ffbd0037
fff00009
ffea0010
0050fff4
0015ffe5
ffddffff
fff30033
00500026
ffa3ffbf
0006002f
0005fff6
ffeaff8b
00120025
ffce0010
004cfffb
00200092
003a000e
0010ffe3
0021ffd1
ffff002a
00490060
ffc8ffb1
0041ffbe
fff6ffff
fffbffc1
0050000d
000a0005
ffe5ffe9
fffffff3
0001fff5
ff64ffcd
ffce0022
001f000d
0090ffa5
ffbbffc7
ffd5ffc6
ffea0041
ff9c0000
fff30016
0018002e
fff80015
fffb0040
004d001a
0007002b
001effb6
fff4ffc1
ffeaffb5
0047ff63
0038ffaf
0024ffee
fffd0010
00000019
ff4c0009
0065005c
ffe8ffd5
ffd2fff9
ffad0006
001d0066
00330063
0050001f
001affe7
0010fff6
fff00022
0003ff8b
0004fff2
ffd2001d
0054005b
fff10008
0080ffba
ffa5002e
ffddfff0
0010ffb0
ffd6fffd
ffc0fff9
0038fffb
fffb000d
ffa9ffbc
fffaffdc
ffc10094
ffa7ffff
001affed
fffc0075
ffbd0034
ffb9ffe3
fffa0027
ffe1003e
ff95003c
ffe10034
0027002c
0012ffad
0020fff1
004efff1
005fffe7
002cffc5
0058fffa
fff9ffd0
fff30050
002fff6e
0056003a
fff7ffbe
ffdcffe0
0028003a
0013005f
0036fff4
003500ba
00200013
00070070
ffff0047
0005ffb9
ffbbfffd
0019000c
ffff0009
006a0016
0003ffab
0037ffd7
0021fff1
0038ffb0
ffb8002a
00300018
ffd10041
0022ffd9
001a0074
ffc9ff86
ffff0084
fff90033
005a004f
0013ffe6
00420018
000005ac
fffffe82
000008f1
00000a80
000000a5
fffffce2
00000c8c
000002ab
fffffaf6
fffffd33
fffff983
fffffd5b
ffffffc9
ffffecf3
fffffded
00000099
ffffe9e1
fffffb90
00000877
00000149
ffffe9cf
ffffee5f
fffffaa8
fffff8cc
ffffffa1
00000073
00006b7a
00001f66
000018d8
00000161
0000004e
00000199
00000b09
000008bb
0000008a
00002440
00001066
00000a50
fffff12f
fffff59b
fffffd86
fffff1a3
000005de
fffffb02
0000038c
fffff44c
fffffc8f
ffffff3e
fffff7b4
ffffcdcb
00000502
fffff56d
00000329
00000583
00001b17
0000077a
00000262
ffffc6d4
000005b8
000010df
000002a4
ffffe7ad
fffff613
fffffed0
fffffe27
fffffbe0
000028e3
00000fde
00001197
000005b0
fffff8bd
00001549
00000f74
00001e26
ffffecf9
fffff72e
fffffd80
fffffe76
fffffb7b
ffffe84c
fffffafe
00000186
0000191c
fffffb7a
fffff5fd
ffffafcd
000015b4
ffffecbf
fffffcd6
fffffe09
fffff602
00001445
fffffccd
fffffd00
fffffb1f
000013d8
000014b3
fffffc29
fffff358
00003625
00004005
0000024c
ffffdd78
fffffed3
ffffff0e
00000688
ffffff1e
ffff892f
fffffffc
fffff590
000002df
0000006a
ffffdd59
fffffed3
fffffe99
ffffdd85
0000009c
fffffefc
fffffbed
0000032a
00000b8d
ffffe56b
00000393
000013cf
00001448
fffff388
fffffe1f
00003ea2
fffff368
00000636
000000ee
fffff028
00003e3c
0000010c
ffffff29
00000406
0000082b
ffffff68
00002249
ffffffac
ffffdc19
00000258
ffffe020
0000002b
fffffefb
000006be
ffffec04
ffffffa2
ffffd824
ffffec4b
00000b08
fffff157
fffffee0
fffffc15
000007a8
fffffa25
0000012c
fffffb73
000001ac
0000005e
000009c4
fffff12b
ffffea92
00001142
00000393
ffffff79
fffff5fc
00001439
000006d6
00001a66
fffff31a
ffffffc7
ffffebf1
fffffa30
000005e7
fffffed3
fffffa03
00002489
0000012a
fffff64d
fffff7d5
00000599
ffffea06
fffffac0
fffffac4
fffff42c
00002b2d
0000091d
00000913
fffffb87
000005dc
000011a4
ffffe0aa
fffffefa
0000082d
ffffbd7c
000000cf
00000dd5
00000f29
00000686
00000003
00000432
0000142f
000007d2
0000036b
00000525
ffffd9a8
ffffff1a
0000196c
fffffc11
fffff811
000013ec
fffffaac
ffffecff
ffffff6d
ffffffe7
fffff6ff
ffffd9ea
00000b8f
000000d2
000009b3
00000279
00001326
0000035e
ffffec19
fffff98d
00001c85
000005ac
000015c3
fffffaa8
00001a4f
0000094c
000016b4
00001c07
fffff08a
0000061b
fffff453
fffff658
fffff5dd
ffffe751
0000011a
00001458
ffffea4a
00000145
fffffa6d
00000a9d
00000406
fffff94a
fffffb72
fffffc2d
0000007e
000000ef
fffffb3e
000007eb
00000582
00000482
00000b09
fffff8fa
0000163d
000000f8
00000676
ffffff2a
ffffd6fa
00002acd
fffffefb
fffffc9b
0000012b
ffffff5c
fffffea0
fffffa8b
ffffff95
fffff909
ffffd46b
ffffefc4
00001a36
ffffd1ed
ffffeff9
00000d38
fffff690
fffffb20
000006b9
00000664
fffff6ad
00001981
fffffe6a
00000560
00000320
000011a2
0000435b
fffff60f
fffffc43
00000601
00000020
0000051f
fffff4bb
ffffffc6
fffffd18
fffff9ea
fffffd58
ffffeff1
fffff5c0
fffffe53
ffffff7e
fffffcf5
ffffed3c
000006da
00000510
ffffd975
fffff7f6
fffff780
ffffe0ba
00001977
00001444
00000ea2
0000114a
00000108
000003e7
0000135b
ffffed1e
0000008d
fffffdd4
fffff460
ffffee81
fffffc72
00001767
000004ec
fffffafc
0000100e
0000019f
00000851
ffffef17
ffffec6c
fffffd24
fffffea7
000006ae
fffffa2a
fffffb08
00000072
ffffe809
fffff609
fffff361
00000b39
000004ab
ffffffd6
fffffbbd
fffffdc5
00002d76
00000c80
00000ff4
0000000f
00000012
0000137e
00001c62
00000774
00000e94
000000b1
00000634
0000005d
fffff75c
fffffe58
fffffa21
000003cf
ffffe1d9
ffffe682
fffffd9c
fffffe9b
00000a8e
fffff79d
fffff23d
fffffb77
fffff4ed
ffffe287
ffffe812
ffffee64
fffff650
ffffef5f
00000761
fffff62c
000001a3
000002a7
000003e3
00000042
00000821
00000729
ffffe7af
ffffc997
00000055
fffffb3a
000014f4
fffffda8
fffff69e
fffffe4e
000005ec
0000155c
00001811
fffffe98
fffffbfa
00001048
ffffe9cf
ffffc5e1
000004eb
000000ec
00000931
000001d5
fffff876
fffff408
ffffeb94
ffffff71
ffffe727
00000478
000009e2
0000007d
00001e87
00000de3
fffffbf2
000001d8
0000027f
fffffbdc
00001ef2
00002b2a
000004af
000005e8
fffffcdd
00000f02
00000ffe
00002010
000009f6
ffffffe8
00000421
ffffed2f
fffffe93
fffffbbb
00000143
ffffefd8
fffffcf4
fffff7f4
ffffda35
ffffe766
0000123f
fffffc10
fffffd33
0000095c
00001076
00000c34
00003f36
00000a65
00000ec8
000007db
fffffd6c
fffffeaf
ffffef34
0000035c
ffffff40
0000005b
00002931
00000718
00003871
fffffa06
00000027
0000179a
ffffffd2
0000009b
fffff91a
ffffe4f6
00000249
00000730
000007f9
00002327
fffffe87
000000cc
ffffecb4
fffff4af
ffffec41
fffffe67
00002100
ffffd4da
fffff344
00001554
00000332
00000f4d
fffffced
ffffd31d
fffff8d6
0000002b
000006e0
fffffef2
fffffbf4
00000072
00003984
fffff219
0000022d
00000049
fffffd75
ffffff8d
ffffeaea
ffffefec
00000207
00002f18
000003be
fffffc19
fffff90d
000015c3
000008b8
ffffcca2
fffff978
ffffe04f
ffffff6a
0000009d
00000aa0
fffff3b0
00000bd7
00002545
fffffe7c
000003a9
fffff1bd
000014bc
00000c8e
fffff7fc
ffffe8ec
fffffe3c
000009f9
0000140a
ffffeaa1
00000048
ffffe87d
fffffbd6
00000010
fffff8af
fffff618
00000650
fffff9a8
ffffff3d
fffffeb9
ffffdcee
fffffb23
fffffb62
ffffff8a
000005c3
fffffd0c
0000431c
0000012f
fffff9f7
fffff2aa
00001fa7
0000052e
ffffea5e
fffffa0a
00000f5f
000012ff
0000030d
fffff882
fffff7d2
fffff475
ffffe55d
ffffeda3
fffff97b
ffffebf8
ffffff71
00001d24
fffffe72
ffffd2b7
000000fd
ffffffed
ffffdc43
fffff520
ffffdeed
00000536
00000988
00000b7e
fffff77a
0000166e
00002f02
fffffcca
ffffed3c
00000181
fffff6e9
fffffa7e
ffffeeab
00000185
fffff691
000004b0
fffffe13
ffffed3a
00000316
00000540
ffffed8c
fffffddb
fffffe1f
fffffdbd
fffff839
fffff4da
ffffdd27
fffff52f
00000ec9
fffff348
0000051b
ffffed32
000008cd
ffffff86
fffffa4a
ffffe899
0000042a
0000091c
000006b2
ffffff30
00000664
00002178
000001b8
000001b6
fffff48d
00001d81
00000425
00000666
00000111
fffff8e0
0000118d
0000004a
0000064d
fffffcf2
fffff1d2
ffffed44
00001278
fffffa82
ffffed9f
fffffe37
ffffff31
fffff7df
ffffed17
ffffe21c
00000fec
000010a1
ffffe632
ffffff63
fffff47e
00001881
00000cdb
ffffffb0
0000063f
fffffb8e
00000304
ffffef83
fffffdab
fffffdac
fffff95a
0000177f
000000fc
00002067
00000d24
00000afb
fffff614
fffff40d
000017db
00000fff
00001335
ffffdf11
fffff231
0000053f
00002ee7
fffff612
0000009f
ffffea33
fffffb6a
fffff6b6
ffffde60
ffffecbd
000001da
00001192
fffffc19
fffff200
00001a66
0000133f
00002731
fffff6d7
fffffe7c
fffffc6d
0000168e
000006ba
fffffedd
ffffe13c
00000d0b
0000036d
00000f25
fffffff4
fffffdfd
fffff9f8
fffffb4e
fffff41d
fffff738
000001fe
fffffa8c
fffffffe
fffffd4d
fffffe80
fffff140
ffffff14
fffffdd0
00000212
fffff293
00001047
00000d64
000025fc
00001e42
ffffff14
00000669
fffffedb
fffff03e
ffffe71f
fffffe9c
00000002
fffffc76
fffff197
00001715
fffffe4f
000009e6
00000761
0000122e
ffffff51
fffff1e8
fffff880
fffff9dd
00000f71
00000fc8
00000e78
ffffff97
000000a1
00002af2
000000e5
ffffe299
ffffff62
00000083
00000c2a
ffffe98b
fffffe8c
fffffa98
00001017
00000e81
fffff811
fffff74c
000015fd
ffffdef2
000003ce
00000d32
fffffe9a
00000935
00000395
00000ace
fffff504
00000754
fffff8c3
000001f2
ffffde7a
fffffe57
00000bfb
fffff897
fffff683
fffffc16
fffff3cd
fffffda7
0000029e
ffffd089
ffffe4a9
ffffe637
000002a7
fffff82f
fffff9a5
fffff882
0000095a
00000ae5
00001c0c
fffffb70
fffff807
000010f2
0000046f
00003935
fffff574
00002363
00000f0f
00001253
00000447
0000011f
fffffe38
fffffa2d
00000ac7
fffffbc4
fffff0ce
00000587
00000eb0
ffffc836
ffffd863
0000123b
000007a3
00000ed0
fffffd32
fffffbd3
fffffceb
0000000d
000020aa
00000222
ffffeff4
ffffffbc
00001041
fffffe69
fffffded
00000c53
00000343
000008ea
00000422
fffff7d2
fffff0f9
ffffe407
fffffe24
ffffcb13
fffff3c5
fffff96b
00000fe1
fffff646
ffffc6ea
fffff325
fffff83f
00000688
fffff197
000006e3
000004a8
000003d4
00002249
ffffcd5a
000010fb
00001f9e
00000a21
00002124
ffffe1b4
ffffffbf
fffffef3
fffff35e
fffffd74
0000003d
00000481
0000098f
ffffed78
000001a3
00003817
000024d7
ffffe9dc
fffffee5
fffffa60
00000ef9
fffffe46
ffffe324
000001a4
00000227
00001d2b
fffffc9b
fffffc1a
000012f9
fffff61e
fffffdff
fffffb36
0000006e
00000797
fffffdb4
00000f2d
00000e30
fffffa83
0000013a
000001c4
00000230
fffff15d
000006da
00000cba
000003cf
ffffe56c
0000032d
fffffa98
fffff242
ffffe772
ffffe7a7
ffffd87b
00000a33
00000381
fffff793
ffffef5f
00000e36
fffff8a7
ffffec59
000000e6
ffffdcfb
00000447
fffffaf4
0000004d
00000d74
000001d1
00000181
00001000
0000044c
ffffff2d
00000195
fffff2fd
ffffe1d5
fffff623
00000acd
0000009a
ffffde15
ffffe873
00004d5f
0000048c
0000080c
0000073e
00001233
0000022a
0000206d
00000fb6
ffffdf4a
000008cf
000000a6
00001d4a
0000018a
000003ce
0000096c
fffff99f
fffffcff
ffffff21
ffffef3c
00000c02
fffffed8
fffffb34
00000925
fffffd46
0000049a
ffffff2d
fffff412
ffffdda5
00000e6f
000000a9
fffffb43
fffff65f
fffffff0
000007f4
ffffebb8
fffffa48
fffffeae
fffffa9f
fffff7df
ffffeeb4
fffffbd1
00000280
00000de0
fffff409
fffff7d9
ffffff89
fffff758
fffff6a4
ffffccb8
fffff44a
00000ee1
000000e0
ffffffa4
00000147
00000f8a
0000004c
0000012a
fffffdf8
fffffaeb
000000ad
ffffc805
fffff9da
fffffa79
fffff48a
fffff889
00000677
fffff28b
0000048c
00000b5d
00001196
0000110e
ffffed35
0000035b
000004f4
000007ac
ffffff07
00000e41
00000969
ffffe0a5
000005f4
fffff8f3
ffffec59
fffff8e9
fffff96f
fffffe3e
fffff18d
000004ef
00000267
00000218
fffff133
0000054c
fffffd87
ffffec92
000007d8
00000655
00000ffc
00002236
00001a8e
00000778
fffff8e8
00000bd7
fffffb43
fffff25b
fffffe03
fffffcb8
0000032a
00000a02
00001372
0000004c
fffff912
fffff3cd
000004bd
fffffbc2
fffffc26
fffffe85
fffff971
ffffe736
000004ff
00000821
000006ec
0000010e
ffffff81
000000dc
0000001a
fffff3ab
000000ac
0000050a
fffff12b
00000092
00001263
0000178d
ffffe618
000001ee
00000008
00000332
fffffa16
ffffffd7
00000633
fffffa2b
00000705
fffffcee
fffff0bd
fffff0d0
fffffa96
ffffe703
ffffff6c
0000025c
00000f25
fffff798
0000149a
000004e7
fffffeb0
fffffec9
00000367
ffffe5d5
fffffad2
0000192b
000029b2
00000296
fffffc3b
00001503
0000019c
fffff346
000007ca
fffffe17
fffff11c
00000203
ffffff52
fffff92c
ffffffcc
00001fb7
00000b6a
fffffa71
ffffccb8
00000679
00000f30
00000525
00000ccb
00000cf3
00000c2c
00000db7
ffffff23
00001997
fffffefb
000002f0
ffffff9a
fffff135
ffffcd88
fffff11c
ffffff92
fffffb2e
00001b63
00000a98
000021e5
ffffe54d
fffff83f
00000cf3
0000032b
000002bd
ffffdc2d
fffff520
00000b91
0000032d
fffffe1e
00000881
fffffc5d
00003fd0
fffffe41
ffffc84e
fffff338
ffffff7e
000010f0
ffffe541
000005d5
00000349
00001b5f
00000dcd
ffffde6a
ffffc2c9
ffffeb62
000007c9
000027da
fffff675
00001977
000004e9
000000d7
00000918
00000903
000020f7
00000036
fffffda0
fffffd24
fffffefc
000014a5
000006ec
00000065
fffff826
ffffff73
fffffe8e
fffff410
fffff04c
fffffdd2
ffffe14c
fffffe42
fffffb8f
00002105
ffffff29
000002ff
00009e46
fffff61c
00000798
0000026d
ffffea42
ffffc722
fffff9ae
fffffab7
000001a1
0000027d
00000188
fffffa6e
00002237
00002887
0000058c
fffff8ca
00000056
00000307
ffffff77
00001710
ffffff20
000011d7
00003c33
000011ff
fffffb0e
000000b8
0000036c
fffffd37
ffffce80
0000030b
fffff16d
fffffd6c
ffffff6e
ffffe2ff
ffffe4d2
ffffed60
ffffe886
00000125
fffff65f
000000a3
00000082
000004f4
fffffd3e
00002938
0000007a
fffffef5
ffffe5ea
fffffcd3
fffffe45
00002186
00002dbc
00000cdc
000005e5
ffffffe9
000003e9
ffffdf42
fffffa26
fffff294
ffffe5e6
00002a0a
fffffb3d
fffff9f2
ffffed66
00001547
00000538
fffff323
fffffc18
fffffc49
ffffd5dd
fffffa81
000001f3
0000043d
ffffeb08
fffffaeb
ffffefc0
0000003c
00000058
00000174
fffff871
fffff7c9
00000225
000014c3
fffffe80
000004f0
fffffa3e
0000138a
000006dc
00000439
0000016b
fffff87f
fffffe90
ffffe77b
fffffce1
fffffcae
fffff089
fffffde7
fffffb98
ffffdf4e
ffffec1b
ffffef48
fffffb80
ffffe23b
0000003b
0000097d
00000066
00000028
00000ce0
fffffbf2
000019b6
00000ea9
fffffcc5
00000fa9
000006a5
000001b3
00000c76
00000ef6
0000046a
0000026a
00000ae7
fffff5ef
00000936
000000a0
fffff361
00000080
fffffb52
fffffc6c
00000057
00001ed0
fffffcbe
fffff7ce
ffffe503
00000073
fffff31e
000002d9
ffffffe9
00002730
00005309
00000551
000002bc
ffffe533
ffffff17
fffffc20
fffff70f
fffffc53
fffff0cf
0000149c
00000f10
fffff653
ffffee48
fffffb1c
00000105
ffffebaf
fffff09c
fffff060
ffffffc7
ffffe61a
fffffb62
000007db
fffffa37
0000063d
00002451
fffff368
ffffdf5e
000004c6
00000464
00001e11
00000828
fffffd54
00000eec
000004d3
00000c16
00000099
fffffb90
0000033b
00000042
fffff57e
ffffec4a
00000132
fffff71a
fffff247
ffffe59c
fffff549
fffffcee
ffffff28
ffffee42
fffff680
ffffe724
fffffec2
00000037
000007b4
00002076
0000075a
00001f65
ffffe9ae
fffff6ce
ffffdf68
ffffd989
fffff500
ffffedd5
ffffef59
00000498
ffffffc6
fffffa29
00000803
00001eb2
00000236
00001092
000004db
fffffec0
000014be
fffffbfa
00000518
00000078
ffffffe5
00000338
fffffd80
fffffb90
ffffe167
fffff311
fffff62e
ffffd2e2
fffff452
ffffff5e
ffffff8d
00000cc2
ffffc8e3
ffffdd22
000000be
0000067b
ffffffeb
ffffff4f
fffff772
00000854
000012b1
00000990
fffffec8
000009c8
0000031a
000000c3
ffffd4e2
fffff5e4
00000771
00000c44
00000268
00000d08
fffff029
fffffc19
ffffdcd1
ffffad91
fffff00a
fffff58f
fffffdb8
ffffff51
0000098a
00000831
00000bc8
0000163b
ffffe386
00000ee5
00000406
fffffcc3
ffffe631
fffffcc8
00002e16
0000016f
fffffe6b
fffff417
000009e3
00000146
fffffc85
fffff4d3
ffffffd2
0000349c
000005a0
ffffffa0
000008d2
000017ac
000000d7
fffff9c6
ffffef74
00000293
fffff793
0000045d
ffffee73
ffffe457
ffffd633
0000071c
fffff8f0
fffffd57
ffffe9e2
0000065b
ffffe7e3
ffffdb6f
ffffffdb
ffffea89
000004a1
00000a4e
0000169c
000011fc
fffffd21
00000ad0
000002cc
00000a64
fffff57d
00000080
00001fa0
000008e7
00000e37
00000760
fffffcdd
00000cad
fffffda0
00000102
000000e9
fffff200
fffffb33
ffffe324
ffffee17
00000832
00000f29
ffffff7d
000001ff
ffffff2d
00000adb
fffffc4e
ffffe3a3
fffff196
fffff635
ffffef86
ffffe8e6
00000ef6
00000856
fffffe1c
0000052e
000002ae
00000e97
000055ef
ffffff47
fffffae5
00001b9e
0000233a
00000034
000017d5
00000a82
000000d8
000002ae
fffffddf
0000099c
ffffd36a
fffff3f0
fffff38e
ffffe116
ffffee0c
fffffe4b
fffff627
ffffff10
fffffd6e
fffff2a4
ffffe8ac
00000d28
fffffdf4
00001bb5
00000276
00000a2e
ffffff30
fffffa8a
000007af
00000aba
000007dc
00000769
fffffa7c
00000900
000001cf
00000bde
000012c9
fffffbe4
fffffeef
0000019a
00000734
0000004b
ffffeffe
fffff817
fffff2b0
000011b2
ffffff25
fffffc65
fffff77b
ffffe387
ffffeb3f
0000047b
00000d1a
fffff691
000006b4
00001139
00000b3a
fffffc28
0000002f
00000675
000004ed
fffffaa3
fffff6e6
0000107f
0000111e
ffffc506
fffffa1c
fffffd53
000033f5
fffff32b
ffffda3e
00000059
000000c1
000004de
ffffeb8c
fffffeda
00000105
00000b87
000036c4
fffffec5
ffffc4dd
00000863
fffff734
00000ad5
fffffbde
fffffcf9
00000d77
0000038e
00000946
fffff6d3
fffffd4d
00000687
000000d6
fffff2eb
fffffd9c
fffffc28
ffffffcd
0000025f
ffffdeb7
fffff4d1
ffffe8bb
fffffe04
fffff805
000001a2
ffffe4de
0000012a
000002e7
00001043
fffffb1a
000007ce
00001473
ffffdbb6
fffff7d1
fffffc25
0000014b
fffffcab
fffffd22
00000f23
fffffdd6
00000241
00000047
fffffd58
000004c9
00000577
00000f21
ffffda03
000002d9
0000218c
000020e8
fffffb44
fffffff7
0000051f
00000da2
ffffff9a
fffff9b3
ffffd779
ffffe975
fffff182
fffff48d
fffffc9f
00000a8a
00002ab9
ffffff83
fffff77d
fffff609
000008cf
ffffffaa
000000fe
fffff84e
00000235
00003b86
00002487
00000331
fffffa09
000024c1
00001a56
00000dc5
0000011a
fffff135
0000039a
00000192
fffffcac
00001981
fffff159
fffff406
00000ac5
ffffe891
fffff8e2
000001af
00001b24
fffff863
000004bd
0000068b
00000763
0000097b
fffff87e
fffffdf9
fffffc08
fffff088
ffffe932
ffffffbf
0000316c
fffff819
ffffffc9
00000183
00001d9c
0000229e
00002436
ffffcee6
ffffeeb9
00001ea7
00000c89
00001c58
00000ffe
000019d8
00000fd5
00003050
0000084e
000009e2
ffffee45
00000234
00001749
ffffee87
fffff62e
fffff22f
0000079a
ffffef87
ffffee2f
fffffde8
ffffe92e
000002b7
fffffb7a
000002f2
0000144c
000004a8
000001ae
fffffef4
00000192
00001797
00001711
00000006
fffff270
000004fb
0000341b
fffff6e5
0000142c
00000bd3
ffffffe7
fffff704
fffff49f
ffffff8d
fffffeb1
ffffc933
fffff3fd
ffffcad0
ffffe4f2
00000b6b
fffffca0
000005db
ffffff91
00000320
00000e89
00001472
ffffffa2
0000008f
fffff820
ffffe8de
0000005c
fffff016
00000a03
00000417
00000977
fffffa37
00000406
0000178e
0000041a
00000369
fffffed9
ffffff83
0000058a
00002065
fffffeca
00001240
fffffe22
ffffff1f
ffffea93
ffffe901
ffffd730
000000b3
ffffdb23
ffffea49
fffff78b
00000bdf
fffff36e
ffffc7a7
fffffe24
ffffed6a
00001b89
fffffcff
00000701
ffffffb9
00000bc3
00000684
000027a7
00000687
00000095
ffffff7b
00001761
fffff88d
00000877
00000334
00000e00
fffffbde
fffff528
000013f1
ffffeff7
fffff605
fffff8c2
ffffe913
00000005
000009a6
ffffffe2
00000024
ffffc979
ffffdf70
00000203
fffff5a3
0000024b
fffff1be
fffff662
000016af
00001d88
ffffea55
fffffed2
ffffffbf
00000616
fffff711
ffffd588
fffffa26
0000145e
00000647
fffff6e2
fffffef6
ffffe5d8
000025e0
000002da
fffff0f0
fffff9e7
fffff3ac
ffffff8b
fffffff6
000009fc
000000bb
00000286
00000631
fffff0f6
000001f3
00000bee
0000090c
00000558
fffff17e
fffff1b4
000005b5
00000ea8
fffff2b5
fffff9da
0000098a
fffffd7d
fffffd07
fffff987
fffff2a2
00000b6a
fffffdc1
fffffa56
fffff52b
ffffe767
fffffd8b
00000180
ffffe654
fffff898
00000a80
00000462
fffff98c
0000139f
fffff32b
00000eec
00001dc7
fffff9a0
ffffefcb
fffffdda
fffff91f
00000016
fffff270
0000067f
0000007a
00002802
fffff936
00000351
000006a1
000015eb
fffff558
fffffdff
00000720
0000078e
000009dc
fffff8ec
00000cf8
00000574
00000716
00000075
ffffffb5
ffffe93f
fffff98f
fffffc90
fffffe4a
fffffbb3
0000044b
000001db
ffffffaa
fffffd91
fffffe49
fffff25b
fffff543
00000156
fffffcf6
0000164d
00000501
00000371
fffff29f
00000397
00002bc9
00001dab
00002213
fffffdfb
fffffd09
000026e6
00000277
fffff920
000010b1
00000005
00000cdc
ffffde52
fffff519
fffff806
00001b8e
0000418e
000000c8
00000d3e
ffffe1d9
00000bb8
000008ad
ffffff4c
0000088b
000012b7
0000001d
fffffd80
ffffde29
fffffc54
ffffd3b6
00000024
fffffcaf
fffffe26
00001549
0000080c
fffff55e
ffffed04
00002f99
00000a57
00001860
ffffedc2
00000c59
0000046e
00000371
ffffff53
000007f9
fffffee1
0000011f
fffff6ac
fffff6a9
000002e7
ffffe835
000000e9
fffffe02
fffff712
fffffef6
00001233
fffff3b2
fffff8d0
fffffaa7
0000150c
000000b3
000005b8
00002523
fffff4c4
00000c89
0000076d
ffffffc0
0000031e
fffffe64
00000f3b
fffff9eb
000003aa
00001dc7
ffffff40
000004ea
ffffebfd
fffff252
fffff8f8
00000591
fffff7a7
fffff818
ffffda5d
00000d22
fffffd23
fffffea4
00000382
00000aa3
ffffeeb4
ffffec41
ffffe9e4
fffffcfb
0000055c
ffffee94
fffffb16
ffffe53c
fffff87b
ffffff55
00001372
fffff53c
00000783
000025e8
00000054
ffffeab1
fffffffc
fffffc5c
0000201d
fffff3e8
ffffffdb
0000000f
0000032c
000008ca
ffffe347
fffffe94
ffffc55c
fffffd27
fffff7fb
fffffb15
fffff5a1
00000267
000001a9
ffffff72
fffff73e
fffff6a9
000014b5
ffffef35
000004a5
ffffe267
000004ff
0000036c
000009b7
0000033e
00000049
0000011c
000003c1
000001cc
00000189
00000317
00000cf9
00000971
ffffee82
00000a35
fffffd77
fffffea3
0000005a
ffffe19f
ffffe791
fffff509
fffff450
fffff9f0
