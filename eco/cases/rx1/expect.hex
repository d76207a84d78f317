1001df72
0000001c
ffd200f6
01c50088
ff57fed8
fe4900eb
ff7c00bd
ff51006c
fff900f5
ffe800cd
001f0213
014e002b
0074ff61
ff3f0092
ff9701ca
ffd5fed3
fee601e3
00c9006d
000e0181
ffc60281
027a005e
00a800c0
ffb1ff4a
ffcc000a
00fbff9c
017201e6
00dfffe5
0072003d
ffa3ffbc
006300fa
004aff9e
ffb50065
feecffe0
ffc6fe0a
ff6fffb0
fd970066
01dfffa5
0029ffd4
ffe5ff5f
007802dd
000fffbe
ff40ff2a
ffc8ff01
ff370126
006dfee8
fe6e014a
ffbf0124
003dffee
ffe702bb
0076ffbb
01d3003c
ff0d015b
01a2ffbf
ff95ff20
ffd1fed9
ff05ffe9
ffbdff71
ff09feb3
fee600bc
fed1ff35
0113ffad
ff93ffd2
0091008e
011fff8d
ff1d0074
01a101ce
fef70079
00bffff3
ffa9ffcf
0273ff96
fe5fff86
ff8900af
ff910005
00b9fecb
fe10fffb
ffb6013a
00b4006d
ff28ff21
00e400c4
ff8bfffe
ff28fffb
00b00106
fea8ff4d
fe8800f4
00660046
016bfff9
01ef0015
00470036
01920014
0104fffb
02ce0166
00cd0018
0147ffcc
00a6ff92
015aff23
01c0ff45
002e0075
010f016f
00ed0201
0075009b
00eeff6a
0154ff23
ff03fdbd
ffb4005b
011a0009
feacfff1
feb3feed
00780042
ffe10138
01b3ffe7
fee10004
0251fe71
ff9aff8e
ff1701ac
0088ffa5
ff9f0008
ff13feea
ff69ffd8
ff200194
ff9b0010
fd850058
ffefff74
ffa2ff78
fef9fe61
01b70086
ff58ffca
ff73fe1b
0082fe55
009eff31
fffaff87
01590052
ff31ff6d
014fff1b
004100b1
00fbfe1e
00710086
feefff19
ffdbff67
ff4dfeab
ff3900a6
ffabff80
0140ff53
00adff2a
ffadffd3
fec1010f
fe4f0051
002effa6
0022fdf9
0156ffc2
ff3f00b8
ff37ffab
01b8fe70
fff5ffe2
fe7c009b
00e2fffe
00150013
010effeb
fe5dff05
fefa0053
0127fe36
fee4009c
001bfe96
00710080
010fff2c
ff7f0113
fdfc013c
010d0013
ff8bfe98
ffa7fe88
ffe9ff2c
00d300f7
00f30089
ff43002d
ffab0027
ffa7fcc8
ffdf0063
002cff6b
00a90028
016e006b
0069fe5e
ff40ffc6
ff2fff94
00a8fd12
ff2eff2f
feb3ffbb
ff5f006e
ffeffe8e
ffd6019d
0074ff90
003e015c
01ccff19
fdb200bf
003a00a1
ffdffe73
017300de
ff4201a4
016d009c
0032ff2a
fee7fe72
013affbe
013d0023
ff50fe77
012b01b9
0034005e
ff37ff27
ff61fd6d
fefc00d3
fed0fe4a
ff3affb3
ff5bff8e
ff73ffd3
ffd7ff06
006a0065
ff02019d
ff4cffcd
fef90109
001200df
ff62015a
ffa0ffc8
01c500e8
fd530117
ff7a00ff
ff6d0053
ffa7017e
ff410077
00affebc
ff22fed1
ff2f0065
00bbffe0
0073fe82
0146ff9f
01deff3f
013a029f
00fd000c
ff8dff39
fdfeff11
ffe0016b
00ac00ca
ff29feb4
0024ff65
ff80ff10
ff4a002d
012c0044
010102b6
fdbfff66
ffebff92
02eeff75
fdb6030c
fef10178
ff5600ff
ffef01b8
0232fffc
00d5fdcb
01350041
00180118
010fff9d
ffb6fedd
006c00fe
0167ff97
00410114
ffa8fe91
ff22ffc5
ffd6ffda
00caff6d
fd93fea6
ff33ffc5
ffdbffa3
00f702d5
0079ffab
002a0001
ff68ff06
00d0ff49
0096ff25
ffe30055
01aa00dc
00c30022
00eb003d
ff790279
ff1500f1
01610013
ff0b00ad
fedf00b9
0161023f
00d40091
00bcff68
ffc700be
0054fe79
008800c8
00b6ff7d
fd9f0085
feeafebb
01feffe8
ffcc016c
01040178
0099017d
fd09ff1c
00b00142
ffb7ff7c
ff8200d9
00acfd5f
00a80205
fec0ffca
ff79004e
0078ffeb
ff63fdc1
ff1700f2
fdc201d7
001f019b
ff7e0008
ff87ffad
00780055
00af01c2
00710109
ff43fe95
00a3fef9
030affbb
0008ff0e
003601bb
018f0144
008100c1
015f0055
00150055
0087ffb2
0057ffba
fe2d0077
fedc000c
00da004d
01290149
0140ffd2
0027fe78
ffceff65
ff37ffb0
0255ff1b
ffe30004
0122ff7e
ffbd0238
ffa60076
00a4000b
00b7ffba
005affff
ffc100f4
01300049
ffbe0025
fef001be
fef6ff77
ff430025
007f0084
ff70ffd2
fe32016a
00acffb6
ff26005e
00170006
004ffed4
ffd601ba
ff1100d8
00abfefb
007eff12
ffd9ffc2
ff2a0117
ffd7fe3b
ff9300f4
fe69ff9b
010cff8a
fef9001e
fe56006d
001afe65
ffb0ffb0
fff60010
ffcd00c7
000e0025
ff4301f3
ffd8ff85
0051ffd8
015c008f
00620062
ff350037
00a6014b
00a3ff6c
00c60190
00380015
ffc7fd9e
fff2ff75
fef7007c
0017008b
0112fe66
0047ffaf
fdba00b5
ff51fea9
0055fedc
001f0015
0135fc8c
01e1feea
00550087
0120017e
0096ff40
ffd7ffd3
0109ff1d
feae0138
ff69fe6a
0191fe84
fee5013d
ffad00c3
ff15fefa
0030fe0c
ff9efeaa
ff7cff3d
00b1004d
0031fe44
0007ff24
00260007
ffd000cb
000d00f8
00b701c1
00c10007
0095fec5
002000b3
fed3feff
ff9000c6
008d0063
fe15003f
fe36fef1
ff9b0066
fe3a0016
fedffe2e
ffdc011d
ff3dffe3
fe3cfee0
fe6f0068
004000d4
ff780107
ff7bffe4
0072006e
0257ffa6
0145ff08
febfff3b
feaeffab
fece00b2
ffd70095
ff1ffdce
feec0265
0001003f
00e1ff61
febdff75
00fdfffe
00ebffa7
fe7f0152
0077ff02
00ee007e
ff71ff3b
01d80015
fe64003b
0047fe5e
fe6f0064
ff6700ae
ff8d0066
01470284
ffd1fd45
00070114
00ba0046
00730211
00f2ff49
fe0e00d7
000000ab
fecfffbf
012fff20
0107012a
010c0066
ff56ff36
0229ffb4
0086ff43
ffed004e
ff5200c7
00980185
00ca008c
000000c9
0094febc
ff99018b
0101fed9
00700044
011400c5
0164019e
ffbafeb7
00630246
010afec6
ff7100ae
ff38fef4
019bffcc
0063ffef
00cbfe60
fe6900cd
0134003b
ffba0114
fe9e002b
ff060016
007dffe4
ff9a0005
019dfd95
fe67fff2
ff6c01e1
ffceff91
0158fec3
ff93feec
00fbfe44
009b00ef
0102ff47
0077fef0
fe5cffec
ff47007a
0073ff42
003dff52
0037feca
00030044
fff4ffef
0026ff22
000dfff9
ff0fffb8
00ad007d
0052ff87
fedcff4a
02460015
00bc00bc
fff2033c
fffafff2
feb5ff14
fee600bc
002800a5
0025ff4d
00d8fed1
000afe22
fff80088
fee000ec
001e0014
fe9eff25
ffe900b2
01ca01a7
ff0dff33
019001fa
00f4ffe4
011301ce
005e00e3
00cc01c1
0140ffc6
fff600a9
ffa70136
ffb000f0
ffbd0056
0113fe6b
027a0125
00acff8f
002fff7f
ff8501e9
02270173
002a014c
0130ff9a
fff1ffcb
ff68fe30
0122fec1
ff94014f
ffcefe8e
ff3effdb
0150ff80
ffbbffbc
ffa0ffbd
005301fa
ff97ffd2
fed0fe8e
023dfef6
fea8fe88
0075ffb7
01640117
ff7aff72
0055ff76
00200174
fff10083
01bdffda
00cdfdd3
0005ff33
00d000a8
025a0001
00270116
00280057
0079fff9
005a000f
ffe50025
00440148
ff8f0222
00a4fef1
ff860093
ff480101
017cff42
ff19ff6a
00ffff9e
ff9affa4
ffc2003a
0179ffa1
ff8c0099
ff88ff5b
ff490206
fff4013d
0041ff74
fed2016c
020dfe6d
00ddffe6
fee800e1
01010063
004cfe69
01290090
00ca008f
feabff92
0021fe28
fdbbffb9
0153ff5a
ff71012a
ff10ffcb
ff7cffc9
016800d6
ffc70145
00c5007e
ffe3fdd9
ffddfe01
fffa0118
00e1002c
ffac0113
ff0ffe50
ffb500f4
ff0bff43
ffad01a5
fe6900aa
011cfeed
fdcafedc
fe85ff3f
01feff72
ff8ffe8a
ffc8fec9
fffe0032
03140002
018cff23
fe3efe60
01130034
ffaeff72
fff7007b
001700d0
ffb1ffb4
0197ff46
02b9fff6
01210053
01170094
fe1bfe8b
0130ff88
00f0ff23
0194ff8c
fe77feb5
ff6500a6
ffec01b1
fe84fee6
019800a1
0265fedd
fe59fef4
ff48ff3d
00e5ff4d
003f00f8
ffbcff50
ffa60120
0009febf
0228ffd3
fe59ffbe
fed50196
fdf9004c
02ca01d2
fddcff39
ffd70015
0072ffd3
fe04ffb4
0078ff95
fe84ffb8
feadfee6
ff7000c1
ffc8ffb6
ffc60122
fdfb00cf
0251fffa
ff42feca
0046ffe9
00c5ffc6
00ff0016
005400d2
00e80011
fffefffc
005e0011
003e0060
0015fef5
00e401f2
ff82ff22
002500f6
feecfdc3
0024ff7b
001e0012
ff94ff38
ffa4ffca
023c00f9
01940054
001a00bb
004c0002
ffd70046
00f8feba
012000ce
002a0064
fec9fe9f
007fffb6
00460047
ff21fff5
ff91000b
ffbc02e7
00550070
01100044
004a00f4
01200043
02090039
00bf0003
01890036
01dffefb
0223fe88
ffd40010
007efefd
ff60ffe4
0028ffeb
ff4fff4c
ffd20004
0080ff10
fec7ffea
0016ff52
003f000d
00da016c
fd9effa3
00d800ef
feff00c9
ff7c001a
fff1ff60
fccf019e
ffadfde8
ff2501c0
fe6c0038
00ecff74
fe1e0076
fe41ff59
ff5effd5
00b6ff61
ffa2ff2d
016e00c2
ff7401b6
0102ff48
ffd8ff47
00d401ce
ffe7002a
ff110001
ffceff27
00d20029
ffd000bf
ffb0002f
ffd4ffe4
ffc500a2
ff54ff9a
feabff41
009f0005
fe9500cc
003fff25
0175febd
fe990173
00110014
fe1cff14
fff0ffc5
fed50012
00cc0016
00afff8d
005c0171
0016ff80
ffaafe68
0085ffae
ffbf013a
fe7cfe0d
0013fedf
ff720057
0007016f
fed90220
ff11ff48
00bd016d
ff78fe99
003dffbb
0118ffe5
00bdff08
0066ff72
0063ff65
ffb102fc
ffe700ac
ff5800f5
ffa40117
00e300ab
ff8e0028
fff00045
00bc01e9
00a400bc
0007ffd9
00c800cb
01880029
ff32ffa1
ffb9ffdc
ffed00ca
ff38fe70
ffc10023
ff76fe94
005ffe14
ff58fccd
ff52ff6e
00b2ff93
feaaff00
ff46ff3d
00b60166
0097feb9
ff0c002b
0001ff46
ff640290
0170fffe
ffcd024b
ffa200ef
ffa1fed6
0030007f
ffec008a
0193ff6c
003bff74
022000fb
fe8a01f4
ffbf0137
01850145
fffd001a
ff550104
fdfcff13
0054ffe5
ff7400a3
ff89ffe2
00a1003d
0025ffc4
01f400a5
0005fff5
0139fec0
fea1ffa7
ffe20092
02a8fdec
011e0049
fef10022
ff78ff99
fea5feea
00c8fe4d
0063018e
0127007f
ff95fee5
00e001e4
01870100
00d8ffd3
ffb30032
ff27ffa4
fed40077
0013fe93
ffafff07
002eff24
0063ffbc
fe44002e
fea501cf
ff94febe
ffe4000f
feafff0d
010eff86
00ddff94
00670023
ffd300e3
009fffb5
ffafffec
00d700e2
ffe30164
ff9bff76
008b003e
ff4dfed2
00350064
0023febc
001b010e
01a400f5
00540051
00a1ffd1
00b80104
ff9900b8
ffdd0139
fe64ffb2
0056016e
0039ffa9
004bff7f
fff3007b
fe20002d
ff8a011e
00c6002f
ffdc01a0
ffc7ff86
01390066
004a001d
ff2aff81
fedf0045
ff2bfff8
000900c2
00d0ffd1
ffc9ff45
00c30088
000b00f7
fdcd0056
fee20250
00610071
ff58ffab
ffd4fdd4
ff2f0008
fdce0006
0073000c
feb30105
ff620078
0014fecb
ffcd00f8
ffa6ffcf
ff800025
0095fedc
ffecfff9
ff73fe18
00d5002c
004b0007
0148ff44
00ae0101
ff1f00d6
006eff58
ff50003d
0169ff46
003bff99
0135002b
ff51ff0b
ffab00c5
fe93ff4d
02530018
ffeaffdd
007a0079
00e50046
fdb1011f
00250109
00bbfef0
002c0149
fe9901b6
ff93020d
ff8aff31
ff1ffebf
ffbbfed4
000500f0
004e001f
fff400e4
00610048
015c0033
ff04ff86
0050ffda
026a012a
ffc6fff9
fe910179
ffe1fe3f
0108fddf
fff7fecd
fffe0117
016c00bc
01a7ff4a
feafff5f
ffadff22
ffe800e1
0047ffb7
01ecff3d
0070ff29
00dc011b
ff2a0023
0065fdd7
0024fee5
0147ff39
0137026c
0099000c
fed5ff72
0147ffc6
005700ea
009bfe51
ff800076
00c4ff81
ffe9006d
01160075
ff6f0061
0019feed
fe49ff58
000d0164
ff97008f
ffd50097
ff8c00db
ff530059
ff70ff73
ffbbff36
012eff7e
00480026
ffb2ff79
022dffb1
00c3fea2
ffd6003d
001efe81
ff71feee
ff8fff5b
0092fdc8
00beffda
fff400cc
0047fe09
feaffeb9
ff91ff38
fed5fedd
ff49ff98
ffa3fff8
ff4aff97
001001b3
ffa0ff28
0063ff3d
ffde00ee
ff38fe98
0004ff7a
0000009a
fff1ffb8
00530012
ff39ffe6
0000ff9c
003dfff1
ffceff9b
0033fff5
003b0040
fff5ffe6
0011ffd5
0029ffe6
fffa0025
001effda
ff94fff1
ffb7ff9c
000f0010
ffe6ffe4
000bffc5
0011ffd1
ffe0ffd2
002d0063
ffcdfff2
0002ffd7
ffd2ffe5
ffcaffd2
fff9001a
00220026
ffb4fff1
ff72ffd3
ffe4fff7
ffe50000
ffc4ffdc
0079000d
ff8affae
004dffcb
ffe10057
0010002f
00160016
0085003f
ffe30029
ff8c0027
ffb80088
ffc3ffdf
fff000c0
ffcbff8c
ff910034
000bff7d
ffef0021
00120004
0074ffe4
ffc90033
00480000
ffc4ffe0
00570058
ff8eff97
0010006f
001effba
ffe9ffc7
ffb7fffe
ffd7ffe8
ffe3ffdd
fffd0063
ffe6ff75
0046ffee
0048002f
fff9ffff
fff5ffc9
fffbfff6
ffd80022
001d0018
0028ffef
ffd3ff91
fff8ff7d
00190078
ffb4ffb8
fffb007b
ffc5ffea
00580042
0004ffba
ffe7ffc0
002fffcf
ffa80075
ffe00037
ffcd008d
ffd10006
ffebfffd
005dffeb
ffe0ffc7
0013ffe7
fffafffa
004e001e
ffe7fff3
ffa50010
fff70032
ffec0007
00120008
0016ffd3
ffb40030
ffc90016
ff80005b
fffc0012
0020000e
ffdcfffc
0007003b
fffd0023
0017ffac
0006fffd
0017ffd4
002c0020
0042ffab
000b0033
00290020
ffd5ff93
001d000a
fff40014
00000024
0058001b
0046000a
ffceffdc
00450034
ff8a0007
00510050
ff9bffe6
00770030
0068001a
ffd9ffe9
000bfffd
ffbf000a
fffcfff7
fff1ffbd
ffd6005d
0061ff95
fff5ffb9
0094fff8
ffaaffec
000a001d
0032004a
ffea0039
00440016
002dfffb
ff8effdc
0056009a
ff87ff9b
000b0033
fff9ff9a
ffa9001f
002affcf
0065005f
ffbbfff5
007d0008
ffe40076
00570012
ff540031
000b0051
ff8a002a
ffcb004a
ffc9001e
ff94ff8a
ffe4ffc7
ffd40002
00120007
0015fffc
0005000f
0030ffd9
0010003c
fff6001f
000b002b
000d008a
002c005c
ffe3ffbf
fff5000d
0015001f
000b0039
0010ffe0
00170016
ffa7ffef
005a0004
00770013
0019009e
ffe9ff8f
ffecfff1
005f005c
000c0056
0023ffd5
ffdd0006
0037ffd6
00390014
002fffd2
ffc5ffa5
0037ffa7
00530027
0018ffb7
fff5000f
0012000e
fff90008
fff70027
0042ff6b
ff7effcf
ff8bfffc
ffafffe5
fff2ffe0
008cffb3
ffb3004e
0006ffc4
0016ffa5
00160051
0025ffee
005c003f
f82207a7
00440061
ff890072
ffb8ffd3
ffbb0000
ff96001c
003effca
fff3ffc1
007b0055
006cffe9
0021ff97
ffb9ffbf
00500021
0050fff6
ffd50067
00040038
00240028
ffd3ffe2
fff5ffe9
ffeaffee
ffb9ff9c
0009ffd4
ffac0000
002f0004
002b0002
ff7c002e
003dff74
002a0023
0019004b
0031005e
002a0068
008fffcc
004cffd4
ffbdfff7
ffb2fffd
ff850051
00120048
000affe5
001b001b
ff9cffa5
0065002c
ffe9fff8
00210010
ffc3ffdb
ff7c007c
00410043
00130040
0002ffc5
ff97ffe9
ffbdff7e
0035ffad
ffb7ffc0
0036ffbd
fff6ffe2
00180017
0043ff64
ffe2ffbc
00170009
000dfff6
ffcdff9c
001f005c
fffa0054
004d0027
001fffd8
ffeb000f
0024ffe1
0057ffbc
ffea004f
fffe001d
ff940018
ffb80088
000ffff8
0018006f
00060002
001dffd5
003e0044
ffdb0064
ff670038
00420045
0032ffe1
fff20004
ffc7ffb0
0083fffd
0020ffec
0031ffd4
ffb2ffe0
003dffbc
ff8cffae
ffd0ffd7
004f002e
0005ff73
0046ffc4
002b006c
00860013
ffdcffdb
ff9fffa8
ffaf000b
0015ffb3
ffd6ff86
ffdcffaa
0019006d
009a0051
00b5002a
ffcb001f
ffc3ffdf
000bffd8
003b0048
00360055
001f000a
00030020
ffd0ffa1
feff006b
002f0035
00150003
ff7f007a
ffd2ffcd
ffc0ffcb
006b005d
ffddffef
ffa00038
ffe7ffe5
ffd10007
002cffd7
0013007d
0022004b
00260033
fff2ffd8
004a0047
ffee0048
00050028
0027002d
0063fff2
ffe80035
ff7c00b3
001dffdc
00150012
005d001d
0004002c
ffedfffb
00070029
ffea001d
0005ffb7
000a0035
000b00a0
003c002b
ffb50005
00530074
ffcefff8
004bffce
000effa9
ffe6ffca
ffb5ffc4
002e0021
002dffc4
ffe90016
001cffb0
ffe7ffdc
004bffb8
0040000b
00370021
00250066
0035ffaa
ff87ffcf
ffdeffdf
fffa003b
ff950000
000dfffe
ff96002f
ffd6ffb9
004dffac
ffd70003
0005ffb1
fffe000e
002cfff1
002cfff5
0082ffc5
fffe000b
0004fff4
ffce0005
001c0005
fff10028
0016fff0
0003fffa
fff60056
ff90ffd1
0035ffdf
ff74ffcd
00620017
0017ffca
ffeeffea
ffeb0018
0062005b
ff730018
00670042
0011ffeb
ffedff61
ffa3001c
ffe3fffe
ff990019
ffceffc0
ffcc0077
000c0059
00540009
0049ffd1
ffca002e
00440044
ffe3fff2
00510043
007efeff
ffd3002f
ff98ffed
ffd50037
0069ffcb
fffeffc6
0017ffe4
00170012
00220016
003e0001
fff6ffcb
0010ffc4
ffb0ff73
0001ffc9
00040027
ffc90002
ffbbfffb
ffaaffd0
ffdeffd6
ffabfffb
00350067
ffefffca
fff5ffef
ffbdffcd
00570078
0059001f
ffecfffc
ffaeffb1
0007fff0
ff870034
ffa20022
ffd8ffe3
003affd3
fff50007
0015ff7f
ffab000c
ff76fffc
002a003b
ffa900ac
ffe8ffe5
ffef0012
ffdc007a
004f0028
0012ffb5
ffc8ffe6
fff2ffbf
fffe0050
0083ffa4
00a2fff6
0024004f
00020039
001b0029
004fffcb
001b0012
0020007c
ffeffff3
0017ffd7
0011ffe4
ff9dffc0
ffff00e0
ffc8ff72
ff8bffd7
fff2ffe6
ffe9ffcb
fffc006c
0058004e
ffbe007c
fffe0001
ffb00022
ffa7000a
ffdcffad
0026001d
ffbf0045
ffd4ffb5
ff51ff9d
ffb9003f
004cffb3
0018ffc5
00390057
001bffa8
0091ffe8
ffd00044
ffdc005f
00200021
0037ffbb
00180032
0012006c
0026ffe5
fff2ffd8
fff6ffc6
ffe7001f
005affda
ffeeff3d
ffccfff5
0055ffd2
fff8ffde
ffa00091
00630022
ffb10035
0062002e
00460033
ffe7ffed
0008ffbb
0035ffcd
00100032
001f0018
ffe2ffbf
000a002a
0017ffac
004bfffd
ffbfffef
0045001d
ffd1ff86
0033ffc3
ffd60060
0045fff4
0010ffe7
ffdfffc8
003e0050
ffefffb8
ffe70040
ff95ff9a
fff4ffff
fff00019
0006ffab
0021000b
fff70021
00410012
00640009
001fffe7
ff69ff9d
ffe2ffad
00030036
0035ffcf
ffdb0074
ff970047
fff7004b
ffe1ffb6
0033009c
000c0072
ffe3003b
fff20037
002f002c
0099ffef
003a003d
00700037
ffe3ffe4
001bffed
ffae0009
0074ffe9
ff5cffe9
00010020
ffdbffca
fffbffab
ffaeffe5
ffd50016
003cffff
00120026
ffecfff9
ffa8ffec
ffc3ffca
0006fff1
00140046
ffc1ffbe
00190048
000e0007
fff6002f
0019ff9d
ffbb0015
0035004c
006cfff0
0020002a
ffef0012
000e00a8
0029ffa2
fffd0036
0008ffa4
00360049
0052008a
0000fff2
003dff74
ffbcffcc
ffca000d
ffd5000f
ff8bffd5
ff78ffb2
00530039
ffac0024
ffb7006c
ffa20015
0037ffc1
ffce001f
008b0025
ffdeffd8
ffb7000f
0041ffd7
fff5ffbf
ffdc0005
ffffffee
0051001d
fff50007
fff40018
00570067
ffd60038
005e0007
ffc9ffc7
00420000
0012ffdc
ff690063
ffbbffb4
ffc50052
ffcdffa4
ffe4ffbd
003a0018
001fff8d
003fffcb
ffbaffb0
00500009
fff5ffbb
ffe8ffeb
004fffd1
0043000e
000dffff
ffb7ffe3
ff9cffec
ffd10043
002e0019
ff81ffc7
ffb4ff94
003b0008
001bffa8
005b0036
ffb6ffe7
ff8affeb
ff7bffdb
ffe20044
002d0010
00390016
00360054
0027001e
ffd6001f
ffc5ffce
002bffdf
0005ffef
0003003e
ffd5003c
0005ffd3
000c007e
0012fff6
006affe8
ffdcffb0
007f004c
0024ffa7
ffedff69
0054001a
ffe70053
00070034
fffc0002
ffe4ffd4
ffd3ff8c
ffef0046
ff89ffbe
000bff87
fff1ffc9
ffe70017
002b0032
ffddffd3
ff20fff0
0003ffe7
0010001c
0022ffde
0009ffa0
0064ffca
002a000c
0030ffea
ffe7fffe
00c2ff98
ffbbffef
001e0012
0029ffcc
ffaeff58
0038fff9
ffa4ffb5
ffba0020
ffe60020
004cffcb
0029ffaf
00800003
ffe0001f
008d002d
0028002f
0014ffe6
0033000d
0045ffd9
fff3ffdc
0006ffe5
001300ee
00320004
ffcfffc5
ffdd0011
003e002d
0063ffdc
003d0073
ffd9001b
ffc40030
0032ffee
0013ffe3
00420025
ffadfffb
fff4ffb4
0072fff6
006affcd
ffc1ff9a
0051000e
0028ff7e
ffe2ffc0
ff8dffef
0021fff2
ffb2003a
ffe4ffec
ffec0035
001f007c
ffdaffe4
ffcc0031
ffebffd6
ffa8ffdb
ffebffc5
fffcffaa
ffbc001d
00450098
0016007b
00080036
fff9ffc7
004afff1
0001ffe1
006e0039
ffddff82
0054ffcc
0041ffc4
ffc70018
ffe6001b
00350036
0015ffaf
00a80052
002dfff2
ffe6ffc9
000e003a
008dff6c
0002005a
000bffd0
fffdffe0
0048ffb8
ffc5ffd4
001b0016
00350067
003dffc7
002eff71
fffaffe1
fffb000a
0025ffec
00630022
000c0025
0048ffc4
0033fff4
ffa4007a
fff30012
fff7008c
ffc6000c
ffcbffed
ffcd0016
ff78ffb5
ffee0039
ffe0ffdb
fff7ffb6
0024ffd7
00500009
0053ffe9
00060037
002affc7
0010fff1
00310033
001dfffe
004cfff9
003affb2
ffb80014
0012ffab
fff2ffdf
fffb0003
ff6cfffd
ffcd000c
00660019
ffe1001e
ffaeffe7
fffa002d
ffbbfff5
fffdffbc
0006ffec
0010ffe1
ff62006e
ffd70029
ffdeffdc
00120043
ff8e007f
fffcffca
ffc8ffb9
0029001b
ffdaffd5
ffa9ffd4
ff8cffd7
003dffed
ffea0016
0010001f
ffd5003d
0014000e
ffbfffac
0019003e
ffd6005a
00540020
008a001c
004f000d
ff80010b
007c002b
ffd9ffe7
ffedffff
ffc1ffa2
ffbaffbd
0034fff1
000f004c
fff10045
ffc8ff5a
ffaaff60
ff9fffd5
00040011
000affbb
000cff53
0034004f
00320050
0043fffe
0015ff90
ffaaffad
0018ffda
007e0018
ffdbffbe
0045002d
002f0085
003effb5
00010049
0027ffb3
ffd2003c
ffc6000b
0043ffbd
0022ffe2
0039ffba
ffd1ffa8
ffcf0091
ffbb0029
ffc3ffb8
0044ffda
ffd9ffe5
ffa0ffdb
0017ffca
ff6d004c
0001006d
0002fff0
000a004e
00430037
0039ffd9
0093006b
0041ffd2
ffcfffb2
ffb5002b
ffb7ffd9
00800030
fffeffea
0007ffe4
0035ffe9
00a1ffc0
ffda000c
0039fffe
0047ffc7
ff76ffed
001d0007
ff910039
ffe1ff81
0054ffea
ffb0ffb4
005bffd2
0050ff96
ffee0043
005b00a9
007c0045
ff970039
fff7fff5
004b0052
fff00064
ffe4005a
0011ff5c
ffd6fff6
ffbe0027
ffcbffbc
002e0018
0031000e
00470071
006c0040
ff380002
0069004d
0031ffdd
000effbe
000c001a
ff73ffff
ffe0ffd6
004dffb8
001fffc3
ffb70019
00730017
002b0008
006dff62
ffb1ffe2
00480022
003c0030
0048001a
ffdfffa4
ff960033
ffee000b
0025001b
ff56004c
ffb2ffd2
00150067
0038ffb8
0022ffd2
00100018
00b3fffe
003effa6
fff10013
00460011
00310014
0037ffd7
ff8effe0
ffb6ffcb
004cffd5
ffc5ffed
ffdb0011
ffb6001a
0014ff74
0120ffa0
ffe0002d
001b0070
ffd90025
00320026
ffccfff0
004c0010
00940051
0032ffe6
0012000a
ffdcffb2
0006ffc6
000bffc7
0021ffd0
0034ffed
0050ff93
ffda0063
00b5002a
0000ffd2
ffc5ffbf
ffc9ffc5
fff70019
ffb4ffc1
ffd20022
0063ffa8
fff2ffa2
ffb8ffe4
ff7d0018
00390033
fffb005e
00100003
ffdb0076
000d001e
0026fff8
000cffeb
001a000f
ffaeff9a
fff10024
00140007
0037ffc4
ffd3ffaf
00010088
0031fffe
004c0059
ff9dffd2
0025fff1
ffedffcb
ffc7fff8
00170052
fff30023
ffd80089
0016fff8
00230058
0017001e
ffe4ffa8
ff92ff85
00150022
0001fff8
00200032
ffb4ffc1
00040060
00430013
002f0074
0009004d
000009f4
0000114e
00000f06
0000239c
00000a27
0000085e
000008dd
0000026e
ffffd552
ffffede8
fffff750
fffff7c6
ffffe662
fffff0ed
ffffd0a3
fffff7c3
ffffe604
ffffb701
ffffc159
fffff5f2
fffffd84
ffffff65
fffffbcd
ffffea13
00000979
000001a4
0000041e
00000eaf
ffffffd2
000001e7
0000005b
00001718
00000411
00003eaa
0000297e
ffffff23
00000211
000005f7
ffffff98
00000151
fffff589
ffffe80a
ffffefe2
ffffdbac
00000130
0000002d
000002a6
000000d1
ffffde6d
ffffef1e
ffffe73e
fffffcf1
00000a6e
00000647
00000039
00000d15
00000ebc
000013e0
00000341
0000039a
fffffeac
fffff993
fffffb19
ffffeae6
000004d8
fffffd8a
ffffffce
fffffebb
000024fa
00000671
000002a6
00001900
000001db
fffffd44
fffffd97
ffffff06
fffff551
fffffdfb
fffff8c7
ffffec03
fffff971
ffffeae7
ffffff11
fffff414
ffffd0c1
fffffe8f
ffffe9ea
fffff40c
00003232
00000158
000007a0
0000008c
0000164a
000020a3
00000392
00001e0d
00002c9a
000008a4
00000c24
00000a04
000037ea
000001c8
00000929
00000f05
ffffe4aa
fffffba2
fffff94a
ffffddc6
fffff6a0
ffffc9db
fffffd49
ffffe5f1
fffff98d
0000013c
ffffe68c
ffffff4d
fffff205
000000e7
ffffe9a0
ffffffab
000003a1
000025e3
0000137a
00000665
00000823
00000c2d
00000225
ffffffbe
ffffef52
fffffdce
fffff279
fffffd45
00002235
ffffff8e
0000136a
000002a6
00001757
00000703
00000357
00000ed4
fffff3ed
ffffff06
ffffddc7
ffffe576
00000164
00000a2c
00000389
0000067f
fffffc60
ffffcf04
ffffffa6
ffffe6ac
0000011e
ffffff9c
fffffefe
fffff984
00000e42
000033af
00001099
0000189b
000002f7
fffffd7e
0000014f
00001bd0
0000070c
00001392
000016d4
0000074e
fffffe3f
fffffb00
00000084
000000e5
ffff84ad
fffffdf2
fffffbe0
fffffc0f
fffff0c9
ffffea57
fffffb72
fffffe63
ffffb2eb
fffff59b
ffffee70
fffffb5a
00000d41
00001009
ffffff08
0000087e
00001c41
000036ef
0000068e
0000138d
ffffdb46
ffffd7a5
ffffe877
fffff66e
00000c93
00000524
00000497
000004a2
000022f0
0000010e
0000132b
000046c7
fffffcaf
fffff3b7
fffffb99
ffffffaa
0000030a
00000670
00000290
00002985
000000cc
ffffec9e
fffffbfd
fffff2a3
fffffdaa
ffffd5e9
ffffac8d
fffffa17
000003d2
00000cfb
00000609
00001112
ffffeeb5
000000bf
fffffed1
fffff28a
00000ddd
000022f2
00005744
00000742
00000440
00001bcf
00001596
000000c6
ffffe45b
fffffc40
fffff3ce
fffffaa0
fffffef5
fffffdc6
0000073a
00000251
ffff957e
ffff655e
ffffe3a9
ffffee9c
fffffcb2
00000023
fffffe47
fffffccf
00000e7c
00000f09
00000b18
00000f19
000009b2
00000580
00000f47
0000063c
000000ac
000005f3
00004984
000004b4
00000112
ffffc0ee
fffffafa
ffffffd5
ffffeff0
fffff39a
fffffab9
fffffe70
ffffd824
fffffaf9
fffff7f7
ffffc968
fffffb3a
fffff5fd
fffff6b0
fffff791
00003515
00000739
00000804
000007e9
00000a1d
000003b6
00000812
0000201c
00001da9
00002f24
00001506
00002310
fffffe85
00000994
000006f8
00000119
fffff1f2
ffffb71d
ffffd6b8
fffff574
ffffffa0
ffffffd1
fffff264
fffffaff
ffffab66
ffffea1d
fffffc23
000000b1
fffffdfe
00000b1f
000005ab
00000848
000012b8
000070bd
0000056d
00001b61
fffff862
fffffcf6
fffffe75
0000006c
fffffd51
ffffff25
fffff915
00000183
0000067d
00001494
0000105d
00001b6a
00000417
00000331
fffff7f0
ffffffda
fffff076
ffffcf4f
fffff8bc
fffffa6a
fffffd3a
00000087
fffffd29
fffffa81
000000a5
ffffc96f
ffffefb9
fffffb6e
00000057
000002b4
00000d6c
ffffff81
00000abe
ffffffd6
00000ef2
00001b9f
000008f5
00000572
000009a7
00000122
000010ff
000015fb
00000aaa
00001983
fffffa38
fffff8f1
ffffea53
ffffef85
fffffda3
ffffffe4
fffffabf
00000017
ffffde98
fffffd6d
fffffec2
ffffe25c
fffffc4b
ffffffad
fffff9bf
fffffacd
00001fab
00000160
000038b9
00000476
00000ba7
000000c7
00000fcb
0000003b
ffffdc68
fffff4f9
fffff55c
ffffffb1
00005fce
0000272e
000002b6
00002032
00000acb
00000101
00000827
0000172f
ffffe275
ffffd3b5
ffffdf71
fffff8ac
00000bb9
00001035
0000086a
000001aa
fffff5d9
ffffe4ab
fffff772
ffffff7c
fffff931
fffffa6f
ffffedeb
fffffad7
00001094
0000037f
000014bc
0000064b
00000271
00000529
fffffd58
0000031d
00002b3d
00002d69
00000fa6
00000834
fffffbc2
fffffd59
00000592
ffffff13
fffffc8a
fffffb99
ffffc2cc
ffffe34f
fffff725
00000233
fffff956
fffffadd
ffffcfe2
ffffbe83
00000065
fffff326
000003cf
00000821
fffffd0f
0000102f
0000081f
00000a07
00000632
00002282
ffffe909
ffffe754
ffffe137
fffff8ee
0000030e
fffff8a2
00000ace
000003dc
0000049f
00002ea7
00000bd5
00003130
000001ac
000001e4
0000054d
fffff951
00000cb5
00000672
00002e79
000002ea
ffffffb2
fffff7b9
fffff512
fffff9ab
fffff7c1
ffffeef2
ffffe5c9
ffffe122
00000179
0000078f
00001bd8
00000918
ffffe377
ffffe2c2
fffff9be
fffffce7
00001216
0000009e
00001ae4
00002039
00000d52
00000355
000015e3
00000927
fffffd23
fffffed3
ffffb6de
ffffe931
0000139f
00000323
000006af
00000893
ffffd804
ffffefdd
ffffea3c
fffff352
fffff14a
fffffd02
ffffff19
ffffff37
00000ddc
00000047
ffffffdc
000005e5
ffffffd6
00000950
000003a5
ffffff3b
000014f3
00002654
00000a77
0000634f
00000051
fffff972
ffffff6d
fffffcb0
fffffa05
ffffe700
ffffeb1d
fffffc20
fffff02c
ffffffd2
ffffe93c
fffffdaf
ffffcc1d
fffff6b5
ffffd0b4
fffff7af
00001aeb
000005ed
00001691
00000be8
00000565
00000c28
0000065e
0000001f
00002a62
000057b5
000007df
0000002a
00000d3f
00002307
000008ce
000003b9
ffffffae
ffffe223
ffffe148
ffffee54
fffff567
fffffd75
fffff74f
fffffeaa
fffffc9d
ffffd862
fffffca2
ffffe6f6
ffffffc1
00000295
ffffffd3
fffffc96
000005a6
0000074c
00001c55
00000191
fffffa78
ffffff3c
fffffdf5
000000bf
ffffe84c
fffff930
ffffff83
fffffe25
00000040
fffffff7
000011d7
0000322a
000008de
00000196
00000a64
00000a58
ffffef75
fffff13d
ffffff1d
fffffe7b
fffffb27
fffffcfd
ffffff18
fffffff3
fffff063
fffffed0
ffffd8b3
ffffaf49
00000431
00000442
00000064
fffffd20
00001296
000007c7
00001107
000029f1
000016ec
0000088f
000007b3
00000bfb
00000669
00001e43
000011b0
00000709
ffffe7be
fffff2c7
00000012
fffff677
fffff629
ffffdc92
fffff6cd
ffffef1b
ffffeedf
fffff30d
ffffe958
ffffd5be
fffff3d9
ffffdaf5
ffffea4a
fffff7d5
0000002b
0000605a
00000d31
00003893
0000051f
000003d2
000002ff
0000065e
ffffff52
ffffe3b3
ffffc100
fffff199
000006f3
0000334a
00000a83
00000ab7
00001974
00002928
00000a92
00001b4a
ffffe3eb
ffffe9d4
ffffe04c
ffffeb3f
000008bd
000009f3
00000591
0000012c
fffff4a2
fffff32c
ffffd632
ffffe8af
ffffdeb9
ffffec08
ffffc246
ffffe819
0000008e
00000232
00002304
00000566
fffff7f6
fffff7eb
fffffcec
000001cc
00000baf
000037ac
00003cf8
0000170b
000000e5
000002cc
00000065
fffffd85
fffff726
00000000
fffffecd
fffffe9e
fffff913
ffffec60
fffffb51
fffff80b
ffffc773
fffffc38
00000013
fffff9d6
ffffff22
00001885
fffff808
fffffff9
ffffffa4
000000a1
000016a9
0000160f
fffffd03
ffffdf3c
fffffcd7
fffffe51
000002f3
ffffffa3
fffff820
000000d1
00000bf4
00000961
0000095a
00003131
000000d4
fffffd12
00000e5c
000009ed
fffffff7
00000c44
00000465
ffffff5a
000001b7
ffffff31
fffffacb
fffffcd2
fffffd04
fffffe89
ffffe707
ffffced2
00000699
00000434
0000013d
0000014b
ffff975e
ffffd0e7
ffffe000
fffff564
000007c7
000020cd
00001706
000004b8
000009c8
00000949
000012c6
0000164d
fffff120
fffffc3e
ffffe602
00000009
00000793
000007a0
0000028b
ffffff57
fffffefc
00000041
fffffefc
fffffb6e
ffffeebc
ffffffaa
fffff63b
fffffd50
00001d70
000024e6
0000004f
00002d2d
ffffffd4
00000927
000002f1
fffffec3
00001961
000004af
00001c18
000005de
fffff633
fffff650
fffff7c7
fffffdda
ffffed84
ffffc7c2
fffff826
ffffe033
fffff594
00000043
fffff7ce
fffff2f2
fffff8f6
ffffff18
ffffaf8c
fffffd71
00000212
00000870
0000047d
0000028c
00000176
000020f4
00000b65
000000aa
00000e01
000019df
00000752
00000245
000001cf
00000b7a
00000093
00000d7c
ffffdf37
ffffa786
fffff3e5
fffff603
ffffee3a
fffffa54
fffff307
fffff472
fffff769
fffff786
ffffb75a
ffffe253
fffff112
00000178
fffffa15
fffffec5
00000294
00002694
00000031
00003735
000013d0
00000147
00000bbc
00000037
fffffcbb
fffff1f8
00000021
ffffff66
000003da
000000b6
000000ae
00003012
00000038
00000e27
00001010
00000124
ffff8c46
fffff16d
fffff158
fffffd32
0000064d
00000587
00000154
000000b6
fffff1ed
ffffcc36
ffffdd5c
fffff5d8
fffffdfe
00000246
fffffcc1
fffff97a
00000a15
00000a35
000002d5
00001dad
00001259
ffffffff
ffffffd1
00001345
00000ab4
00000951
00000256
00000969
00000020
00000015
0000008e
fffff5a2
fffff9e4
fffffc55
ffffeb58
fffffee6
ffffee5f
fffff82d
ffffe7e9
fffffbde
fffffb4d
fffff16d
fffffcfa
fffff23b
00000f8e
00001139
ffffff7a
00000384
000003a9
00001dd2
00000f8d
00000544
ffffe605
ffffff55
fffff121
fffffea8
000006fc
000006e5
00000381
00000431
0000074a
00000756
00000486
00000a9d
ffffe6a4
ffffe623
fffffdfa
fffffec5
000029f7
00000268
00002483
0000006f
fffff0a4
fffff7f4
fffff26e
fffff8d5
fffffe20
ffffff15
fffff72f
00000038
00001f25
000004ee
000000fe
00001604
ffffff27
000001d3
fffffeb2
00000344
00001833
000000c3
000010ee
00000fa3
00000120
00000ac1
00000d61
000000d8
fffffc97
fffff63f
ffffb7d1
fffff657
fffff916
fffffc18
0000013f
fffff1dc
fffffa79
ffffe938
ffffeaa6
fffff3ff
00000147
000001d2
fffffbcb
ffffffb7
000010e8
000001a4
00005425
000000b7
ffffd5a3
ffffe44d
ffffc296
ffffee50
fffffed5
fffff56d
fffff8fc
fffff8d4
00000ecd
000007d4
0000013c
00002d98
ffffffd0
00000272
fffffdc2
000013a6
00001063
000019d3
00004e67
0000015f
00000524
0000015d
0000002f
fffff87c
fffff803
fffff653
fffffe36
ffffeb16
0000016c
000003e2
00000548
000003b4
fffffd7f
00000021
fffff701
fffffdd2
0000076a
0000023b
000009ab
ffffffc9
0000034f
000035c0
00000a6b
00000059
ffffed2e
fffff875
fffffb00
ffffdd56
000000dd
00000236
000016be
000017b0
fffffd21
ffffed8d
fffff988
ffffff0e
fffff84a
fffff1f6
0000027f
fffffc2a
000008cf
000019b4
00000085
000004da
fffff6fc
ffffe279
ffffef2e
ffffe60b
000004d3
ffffffcb
0000061f
000006fb
00001cc5
00000eff
0000047d
0000057b
ffffecd4
fffff3e8
ffffca42
fffffa95
000004fe
00001d0d
000019ac
00000282
fffffdce
fffffe6b
fffff4c0
ffffc13a
0000020f
fffffef2
ffffff0a
fffffa1d
0000017b
00000125
00000a7d
00002592
fffffe52
0000085e
00000191
00000038
00000839
000066a9
00000085
00001014
fffffc08
fffffafe
fffffb4d
fffffa2c
fffff0ed
ffffffa8
ffffac5e
fffffc0b
ffffea12
fffff186
fffff1fa
ffffffc8
fffff484
fffff8da
fffffc05
ffffe8b0
000007c8
000001d9
000001cd
ffffffa3
0000038e
0000103c
00000c27
00003b2a
fffff24b
fffffb88
fffffd83
ffffb56d
000007b9
fffffa62
0000004a
fffffefb
0000205b
00000e01
00000349
00000e3e
fffffe77
00000132
fffff8de
fffffeda
0000149a
00001d9b
0000021b
00001047
ffffe9e6
0000012d
fffff318
fffff8ac
ffffb228
fffffa2c
fffff3bd
fffff81d
00000a81
0000171c
000002c9
00001502
ffffe2e2
fffffa22
fffff7b3
fffff029
00003cec
00000360
000008c5
00000fe2
00000fb7
000003b4
00000e1a
000017b4
fffff729
ffffbed9
fffffd78
ffffe537
ffffff6a
00000160
00000766
fffffe51
ffffd676
fffffed8
ffffc529
fffffe69
fffffca9
ffffeb1d
ffffed1b
fffffcb7
000030bf
00002277
00000832
0000028f
ffffeb93
fffff5ed
ffffe7a5
fffff8f6
ffffe8d3
fffffe14
fffff468
fffffc65
000012f8
000006ec
00000662
00001187
00000349
0000020a
00000ba5
00000db8
0000028a
000026f8
000013f9
00000d53
00000432
00000c29
ffffffec
000006b7
fffffb69
ffffffc3
fffff676
ffffe14a
fffffecb
fffffb2a
ffffffd1
fffff7cb
fffffb8c
ffffe6fb
fffff209
ffffb971
000005d8
0000057f
0000044a
00000323
000014e7
000011be
00000b62
ffffffde
ffffeb55
ffffffcc
ffffff19
fffffe11
00000de2
00002726
000007a1
0000035f
ffffd33c
fffffb79
fffffa53
fffffa4c
ffffe739
ffffed90
00000152
ffffedbe
00001738
00001f8d
0000022b
00000fa6
fffff35f
fffff173
fffff8ae
fffffec1
ffffe123
fffff751
ffffeffa
ffffe1b4
00001401
0000003a
000007d6
000012d9
00001661
00003587
00000305
000004b5
000000b4
00000416
00000271
00001801
00000566
000015fd
00000757
000010f8
fffffca0
ffffe56b
ffffc785
fffff35c
fffffcb5
ffffea0d
fffffb24
ffffeb2e
ffffebd0
fffffb6c
fffffa30
fffff4a0
fffffc39
ffffe497
ffffd2c5
fffffa77
00000573
0000255a
00000e7f
00000a67
0000104b
00000266
00000513
00000465
00000b64
00004913
00004237
00000133
00001726
000005f9
00000731
fffffe91
ffffe629
ffffc5d2
ffffd705
fffff0d5
fffff90b
00000082
00000034
fffffc95
ffffe9da
ffffef7c
ffffe993
fffffbf8
0000014c
00000cf2
0000357a
000001bc
000001f8
00004b38
00000235
0000009a
fffff589
fffff549
000000b5
fffffe9c
00001593
0000060a
000004c6
000025cc
ffffece2
fffff620
fffff393
fffff0cf
ffffe158
fffff9c6
fffffed5
fffffd10
000016a5
00000667
0000051f
00003099
fffff605
ffffef6e
fffffc4b
ffffed0c
000014cb
00006b53
000015b7
000004f3
000003f4
0000178f
00000e40
00000468
fffffc9d
fffffe40
ffffc5de
ffffefcc
fffff6a1
fffff018
00000066
fffffebd
fffffcff
ffffd271
fffff20a
ffffe850
00000134
00001e03
00000977
000004e5
000024a7
000008b6
000013db
0000012c
fffffba9
ffffffd9
ffffd782
fffff415
fffffc8b
fffffd9b
fffffe72
fffff98c
00000508
00000769
00004377
00000009
fffffd04
000003f5
fffffde0
000001c2
000008f3
000001ee
00000a42
00000c1a
ffffff42
fffff297
fffffb11
fffffeee
fffffece
fffffc05
ffffc082
fffff840
000004b6
00000026
000000a5
00000cf8
fffff526
ffffef59
fffff5a3
00000166
000004ec
000013dd
000008c4
00001477
00000ad3
00000441
000023b0
00001f32
ffffff15
fffffff3
fffffb72
00000005
000016bb
00000541
ffffffba
00001183
fffffd33
fffff9b4
ffffea42
fffffafe
fffff54f
00000054
fffff8e6
fffffeb2
00000f21
00000297
00001f68
00000141
ffffd231
ffffef25
fffff29e
ffffff6d
ffffa15f
ffffea9c
fffffcc6
ffffe669
00000bfb
00000098
000012d1
00001c6d
00001598
00002466
00001355
000003be
00001130
000021f5
0000148a
00000c34
0000006a
00000714
000001ef
ffffffe0
fffffb25
fffff3aa
ffffdfdf
fffff76a
fffff868
fffffd59
fffff6e5
fffffe02
fffffa9f
ffffe0ff
ffffcc9c
fffff952
fffff992
00000422
000000eb
000000c8
00002c28
00001601
0000058c
000008b7
0000014e
00000029
fffffeba
fffffcc9
00001d32
00001650
00001693
00000276
ffffead4
ffffd927
ffffffb7
fffffe21
ffffea8e
fffff530
fffffbde
ffffd22b
0000087e
0000065a
00000601
00000ac6
fffffb2e
fffffec0
fffffde7
fffffe88
fffffb22
ffffae81
ffffabf6
fffff35c
000005a1
00000270
00000690
00000a5b
00000558
00001227
000017e2
00001df8
00000a4e
000004db
00001bde
0000047e
fffffef0
00000cff
00001a62
000007a9
ffffffce
fffffa38
fffff784
fffff73a
fffffcc7
fffff0d9
ffffd0d9
ffffeb98
ffffd325
ffffe88b
fffffb24
fffff6cd
fffff43b
fffffdce
ffffe644
ffffe8ab
00000eb6
00000c08
000019ab
000004bb
00000019
000000fb
0000379a
000014ea
00002481
0000054d
00002238
00000ade
000014e2
000000ef
0000014d
0000068f
ffffe445
fffffaf9
ffffffb5
fffffb93
00000186
ffffffdb
0000003b
fffffe2a
ffffffea
fffff649
fffffa99
fffffccf
00000d8e
000021f7
0000034e
00003a4c
00000017
00001a4a
000013e0
000004fc
fffffac1
fffff2dd
fffff45b
fffffddf
00000b17
0000009a
00001493
0000033c
ffffc518
ffffecaf
ffffce12
fffff6a2
ffffe830
fffff793
ffffe1e9
ffffef51
0000034d
0000094e
00000c26
00000124
ffffee43
ffffd9d4
fffffe13
0000014f
00001c16
00004718
00001228
000010c1
ffffff5d
00000fae
000002a8
ffffff5c
ffffea12
fffff8be
ffffea6b
fffffe27
0000019c
fffff04c
0000005c
ffffff8b
ffffc5f6
ffffdbbe
fffffb44
ffffda1c
fffffe35
fffffedf
fffff3f5
ffffff56
00001b81
00003f55
000005a9
00000a81
ffffbfbc
ffffef84
ffffff38
fffffc9c
fffffec7
fffffea9
fffff9cc
fffff808
0000168a
000003dc
00000d53
00001df7
000004bb
000000d1
fffffd87
ffffff70
00001e7d
0000074e
0000074f
0000327b
fffff6ba
fffffe89
fffffe00
fffff5d9
fffffba0
ffffe6a4
fffff691
ffffe58d
ffffff29
000001e1
00000435
00000150
ffffce41
ffffe3cc
fffff114
fffffa2a
0000010b
00000bec
00000a23
0000036a
000026ea
00002763
00000cb9
000008cd
fffff9c4
ffffea23
fffffa80
fffff837
0000118d
000011e5
00000c66
00001f0a
ffffe49b
ffffd9e1
ffffec41
fffff57a
00000063
ffffc1e9
fffff30f
ffffd5c2
00000664
00000393
000002d1
00000584
00000017
fffff33a
ffffcedd
fffff474
ffffee21
ffffc331
fffff1fc
ffffee1f
00001c08
00001a4d
000001ae
0000159a
0000228c
000015c2
000047e6
00001eb4
0000087f
00000928
00000939
000007e5
0000014f
0000046d
000018b5
00001294
ffffdca4
ffffd38e
ffffa088
ffffd8bb
fffffff2
ffffffc7
ffffec63
fffffcf9
ffffea02
ffffe9bb
fffff7d6
000000b0
fffff807
fffffe37
fffff2c9
ffffff34
000000f0
00000a92
0000036c
00000695
fffffec8
00000001
00000036
00000054
00000eac
000022df
00000c55
00000b35
fffff315
0000017c
ffffff61
fffffefa
fffffd42
ffffc06c
ffffe6fc
fffff9c5
ffffff90
ffffffe9
000002ea
000001db
fffffeb3
fffffe41
ffffffa4
ffffff4d
fffff953
fffffb3f
ffffa22d
fffffc05
00000660
fffffe53
fffffff4
fffff8c4
000003cb
0000199a
00003291
000051ab
ffffffd7
0000002e
000000e4
ffffffbe
00000de0
0000007a
00000a78
000010d3
fffffbf4
00000057
fffffacb
fffff0bb
ffffedd9
ffffecf0
fffffdc8
fffffa0c
ffffafa9
ffffe9f3
ffffe94f
ffffe63a
fffffb63
ffffe602
ffffe5a8
fffffd10
000005a3
00000269
000005d4
0000119e
000009a8
000004ed
00002301
0000008c
00000b68
00000d79
0000053c
000006c6
fffffef1
00000063
0000020d
000001c6
ffffe790
fffffaa1
ffffd6f6
fffff970
fffff341
ffffea2e
ffffff9a
fffff070
0000001c
ffffeee4
fffffa38
fffff7e2
00000077
00000406
000009e4
000000dd
00000c34
00004580
00001261
000003e4
ffffff02
fffff3b8
fffff5ae
fffff80f
0000167d
0000012a
00000a2c
00000cbc
ffffff0b
fffffceb
ffffc70b
fffffc5e
fffff235
fffff1a3
fffff6b3
ffffff6b
00000084
0000180e
000008e5
00000005
fffffb7b
ffffeb4b
fffffa0b
00000148
0000016a
00001b58
00000136
00001961
00001039
00003f5d
0000060f
00000703
ffffe75c
fffff3f4
ffffe6b3
ffffe99e
000005a1
000005a2
00000fe4
00000bee
ffffbe29
fffff27f
ffffef74
fffffb6f
000000f5
fffffd1c
000003bf
fffffcf6
00004269
00000fe1
000029bc
00000022
ffffee93
ffffcb2e
fffffec8
fffff891
0000004b
000000db
ffffffea
ffffecab
00000039
00002403
000018c7
00000465
0000283a
000002e6
fffffe58
00000138
00001f33
000022b4
00001c26
00000d07
0000070f
00000b7c
00000175
ffffff96
fffffdc6
fffff637
ffffeafe
ffffed2a
00000106
000001db
fffffe7b
fffffb9c
ffffd161
fffff0df
ffffffd6
ffffed41
00000b0a
00000031
00000026
000001a3
000004b0
ffffffaa
00000a16
00000d6b
ffffff25
ffffff04
fffff8b7
ffffff65
00000fc8
000000fb
00001a37
0000032e
ffffff3d
ffffef72
fffffca8
fffff0c4
ffffe82b
fffff439
00000225
fffffe60
00000025
00001847
00000d9b
000002fc
ffffecf8
fffffe92
fffff7f1
fffffee9
fffff9d4
ffffea97
fffff8af
fffffb34
000008de
000003b2
00000187
0000064b
000039bf
00003e05
000006e9
000003dc
00002657
000006ce
0000278b
ffffffa6
00000d39
00000581
00000980
00000568
fffffc96
fffffc3c
ffffefa4
0000004c
ffffe46a
fffffc5b
fffffea7
ffffeeea
fffff08f
fffff312
fffff7e1
fffff781
ffffff21
fffffebb
fffff8be
fffffd3b
00000928
000012df
000027d3
00000082
fffffffc
00000351
00001a23
00000484
0000134e
000008b3
00003927
00003023
00000068
00000359
0000010e
fffffdca
ffffff1e
fffffa11
fffffd0f
ffffed36
000004c4
000000bb
fffffb92
000000a2
0000044b
00000733
00000bd0
000005b2
ffffee7c
ffffecce
ffffdd33
ffffebe6
fffffb25
fffffc64
00000171
ffffee7c
0000082d
000011d5
00000749
000034d6
00000054
fffffdda
00000de9
fffffdda
00001411
000010f8
00000a77
0000266a
ffffffad
00000243
00000160
fffffa13
fffffb76
fffff316
ffffdda6
ffffee33
ffffff3d
fffffbc6
fffffcf2
fffff79d
fffff98e
fffffc0b
ffffed3e
fffffe7e
0000008d
000023a8
000012af
ffffff57
000016e4
00000e94
00000524
00003002
00000397
ffffffc8
000025a7
00001682
000005e0
00001490
000008ad
00000014
fffff93e
ffffe8cd
fffff9f7
fffffaf0
fffff566
ffffec6e
ffffff00
fffffcce
