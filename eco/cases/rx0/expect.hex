0001df60
0000001c
fed201c7
005aff52
ffd90050
006100dc
fe57ffd6
ff5200f1
000bfdea
010ffffd
fec10005
0002ff79
01b2fe9c
027e002d
ff4400d1
ff68ff0b
00ad0055
ffd002b4
ffb2ffbb
fee50001
0017017b
ff53002d
ff0cfebd
003a0083
00460089
014a01c0
ffafff69
00bb002d
ffdefdba
ff6300b8
016cff85
012700a2
006d0012
feb9ffcd
fea4005a
ff6dff6f
fed00057
ffdfff0a
feccfee3
ff3b00de
0060ffdd
00190237
ffe7016b
ffd400b4
ffcf00ad
fee2fe17
0055ff41
fe1fff1e
ffed00ae
0004fe64
0174ff7a
ffabfe1f
012800a8
fe9b0001
0085fecd
ffd80243
ff29019a
ff00fe34
00aaff19
ffbf0225
ff7a0049
ff020088
ff1e011e
0031ffa4
fff300c6
ffdc00a3
016600b5
013f00b5
00cd0022
00b6fd22
ffa8ff0e
0095002e
003900e6
fd6f00c3
ff6700c5
004cff3e
00c50132
00abffe0
fdf70219
fdb4fe99
ffa6ff04
010cffd9
ffe8fed8
0097fee8
00210007
ffe2016f
02c700b1
0129ffd6
fff8fee7
0035fe82
00adff83
fe3b00a7
00120270
004901c9
fee7ffc6
0105ffa4
ff4e02eb
fe97ffba
0107ffce
00b10039
0102003f
001b0046
00a700a3
010bff5a
0009010e
0143005c
0198fe74
fe40ffe0
00190043
00a4ff3a
ff4affcc
ff8f003e
fed30017
014bff65
ff61ffd0
ffae0080
ffe3ff81
0156ff70
ffaf001d
fee400e1
004fff4d
003cfe7b
00fd00b5
017bff6b
0075ff5f
004efe91
ff8e0010
fe52fedf
000e013c
020401d1
009500c4
003d0090
ffa800b0
00bbfff0
00a6ffb4
005a0095
fff101be
0144005d
ffdf0147
010efe79
00f40046
ff71003f
ffceffbb
0012004c
007300f5
012c00bd
ffeaff8c
fe2ffff0
fd9dfe7b
001e0120
0039ff1d
0108ff26
001efef7
fed2fefe
010eff39
ff9900bd
fe1cfff9
fed8009d
003900d6
011700cb
00e60016
012cffce
fec60273
0020fed7
002d0051
00acff94
0025fdff
fe7600a3
ff4a01dd
fff5ff98
ff5dffff
ff97ff31
00f7ffa1
ff75ff3c
ff81ffe3
ff73ff89
0071febc
ffb100ff
0012ff51
0178ffe2
0070ff8f
008f00f5
002a000e
ffed0083
ffe2020c
004e0074
fef7ffcd
fe73ffce
01c90062
0075ff13
0195010f
0048002e
ff64fff1
fdd80095
fe4efe58
fe9aff28
fffefe7f
001f0015
0079ff72
004400a1
0226ff9a
0104004b
0039ff41
ff0fff19
00920025
0010ffd5
ff8400d5
ffa7ffe4
fe790034
ffbf00e4
fe550129
01a7004b
fdb50054
0070ff77
003f0126
ffbeff2e
01d8ffce
fffaff8a
febdfdcd
ffa00153
fff400e8
ff880071
0169ff7d
fe34ffc8
ff6cff45
0023ffca
ffd5018d
ffa601e3
00f5ff8c
0004ff81
fee2fe46
0176ffab
0145ff57
0087fea5
ffbafea7
01490099
ff710053
ffc000ee
ff1aff51
ffaeff01
00920145
002c0245
fef50072
003e017a
02410007
fe02ffc1
0111fffd
ffa5ff19
0042ff01
ff4efef9
01960031
ffb30036
ff06ff86
ffa3fea1
008c00b0
ffdc0126
00e6ffb7
ff10ff70
ff040070
ff5a0078
ff4dffd4
00cefd0f
01c40172
fea6ffb4
0106ff05
fefa00d9
0006fd80
0123ff20
fffeffc2
ff900007
fec6fdc6
ff510192
fe5b0057
0011fe93
ffc9013d
fee000d3
fee10084
ff04009c
005cfe0d
ffb6ffdd
fe29010e
ff6b006a
fe8dff6f
fdb50046
ff26ffa9
ff76fef8
01d8ffda
0046000e
000eff3c
ffe8006b
fe2a00f2
00d80062
ff41002b
01870141
002d0114
0061006b
0068ff6a
fffbff31
ff2efee9
002900a4
00abfe16
00b2013f
ffc1fe17
fd6fff4e
ff5bff33
ff0afefb
01d5ff7d
feefffe5
005bffb8
00750100
0031fee2
fffb00c7
003c0039
0115fff1
0043ff63
fea0ffe3
ff01008f
0017ff55
ff3400bf
009101c7
ffc4ffd8
00daffee
ffedffc1
fe4affdd
ffc3fecd
ff03ff90
ff65feaf
01440036
00a60191
ffc7ffa7
ff6d01ab
003e00ed
00f0ff2e
01ccff5f
00deff82
ff8200c8
ff88ffca
ff4b0098
fd680054
ffe50010
feb6000e
ffa0002d
ffc7003c
ffac019b
002aff42
fff2fefc
011f00d3
0063ff5c
01f1ffa5
00aaffc5
0032014d
fe9a0041
0069fff9
ff65fff7
00c600f7
ffcefef9
fef5ffc5
ff31fdcd
fef30168
00020112
ffa6007c
ffc9fee7
018700a4
ffc5fff9
ff6e0034
fefcff2a
001e0021
017cff7a
fdf0ffef
ffdf00fd
0132fefa
00ceff75
fefa01aa
ff1f00be
ff3bffcb
00b2ffd1
0240fe61
001101a5
003100ad
0137fea5
000d0137
00e9ff6c
00bbff72
0002018d
0071fe44
ff380186
ffb9017b
01930109
00e300c1
ff71012f
01250028
00ac007a
fe53fd09
ff470116
fedfff06
ff5dfef0
019b0084
ff76ffa0
01840002
ffa5feec
01200065
ff6600d5
ffe90082
ffce001c
00a30055
fffb012d
feed0063
fedfff32
ff4dffc9
017400fd
00da0087
01cbfeea
ff2d0093
ff4d0022
ff0a00ca
0137ffb5
00910044
ffbb0002
ff060184
00d401ad
01d4fe9c
ff420134
ff81ffa8
0003ff6d
ff940075
fe2100fc
007eff55
ffdc0039
015f009e
ff0d00a0
febb001b
0083fdaa
01faffa1
ffbb024d
ff5d01a8
ff17ff6d
00500074
ff00ff6b
fee5ffd6
ffa00086
fe9efef5
00a1ffa2
ffd8ff91
ff5eff6d
00cbffb4
0048feeb
0167ff07
00ddfeae
00defeac
00460108
02020059
ffc800d4
ff86ffc0
fdd90299
ff87fe56
ff99ffba
fe86ffa7
007dfebf
00b4ff93
00a1fe8d
ffa4016c
ffe601a0
001fff85
ffd2fffa
018b00e1
ff1c00a1
fef500a9
0110ffa7
00d40045
009d00fd
fe6d012e
ffe5005a
ff01ff59
ffe0ffff
ffc4ff62
01acff84
021100ee
00e800c9
01ddfec5
003afede
ffd300f2
003b0044
ffa1ff13
ffa30264
00d70121
ffd90243
fffc0031
ffd30138
feb8ffee
fed7003b
000801d8
007500c5
ff63ff97
0040fed7
0007ff3b
fe71fdd5
020bfec0
ffe9ff02
000e01ea
00a6ff8c
020d001b
0095ff96
fef1ff94
ffe100f5
fdb8feb9
fe0dffaa
00fb00a8
ffbe00b1
ffdeff30
00b3ff32
006e0074
0061fcf2
ff02008a
ffbc0038
ff970257
0029ffb9
ff9c009f
0030fe37
0127fe45
fe9bff44
007eff0a
ff27ff8a
fedd0021
0069002b
011e0184
000a0006
00b8fe82
fff6ffb9
ff94ff0b
ff510108
003c0004
00810104
0007fed1
fffdfeeb
010aff72
fe900166
ffd700f7
ff3f00cd
ff36ff48
012ffebf
007b01b9
00fb0168
ff400103
020600e4
fdcd020c
0007ffee
feef000d
fff0feaa
ffd3ff5c
ff5bff8a
ffdb0070
000800f2
fe38ff24
0094ffb9
fe72feec
002fffff
ff35ffb1
fefb0083
fe1400df
0065fee4
00bcffd4
0087ff9b
fdc2ff4f
ff43fffc
0015ff82
00b2007a
ff5cffa2
ff34fea6
fc56ffd3
ffe5feea
fff80114
ff26ffab
ff34fef1
ffdefffb
fe78ffb6
ff3ffeac
00aeff96
0050ffa7
000dfffb
0222fef8
00c30196
006200d4
ff560136
ff82ffeb
ff89fddc
ffb4010b
ff6dfdca
010500c8
ffac00af
ff6dfda1
00430076
fd060040
ffa700b2
012c013f
ff4b0008
0093ffc7
ffe4ff9a
000b0181
ff91ffa7
012ffe47
ff2301a8
00bafef1
ffb7ff77
011f0058
01dcfdca
000cff9f
007f0062
ff6900d0
fff1ffca
003700b8
0089010f
022400ab
fd9a0065
ff74fff3
00fa00dc
01e100a9
00650068
00b50095
fed0ff42
fec70105
ffd1fff7
009dff54
00e4fff5
ffee005b
ff25fefe
ffa1ff30
005d003f
fdfb01d6
004b00f7
005f0069
01aafee9
00200171
02910132
004efe40
0032fed5
00aeffc3
ffbc000a
ff02ff8b
ff48fe9e
fe4e0097
ff1f00c9
ff3f016e
fec401d1
ff6bff18
ffdd016a
ffb4ff37
00a2ff35
fee2ff95
ff4cfefb
fecd00d9
ff220221
0002ffbe
01bcff1a
0219007d
0036ffe5
fe8dff7f
ff08ff5e
009affa2
fe99ff70
00fbff60
ff77008a
00980260
ff7dfe72
ff1bff69
ffecfeab
fe54ff8b
ffc3ff02
0080ffea
003dff01
ff3dff24
008bff64
feaf0068
006afe39
006e0082
ff16fe15
ff650078
ff5000fb
0150fdaa
ffecfefd
ffb30277
00bf00b3
fffe00fd
ff52feb8
00a1fefe
00d3fefd
ffb8fe5a
0091ff6e
ffd7fff0
00c200d1
ffdc013b
007d0060
ffb6ff05
fea9006d
ffd4ff66
ff9c016d
fec5003b
005a005d
ff5d0050
ff9b00c5
004901bd
fde9fed6
004b0020
ffb900b2
ff23ff95
00260022
0058ff97
0084ffba
ffec00e4
003c02bf
feeeffc0
020a014f
ff94ff14
000400a2
fff800a6
fe8fff1f
fd550038
015bff6f
007b0031
011b007d
ffd60079
ffb2ffc4
00a2ffcf
00e5ff8e
01efff2b
016afe62
ff82008c
feb600bb
ff1f0068
ff970180
002f00a5
0019010c
ff53fe92
ff06fdb1
fec80098
01780047
00ddfe9d
ff99ffa6
ff440196
005bff73
ff360060
fec10119
018600de
fed9ffa2
ffa00056
0186001c
01fc023c
0039008f
002d008e
fffefff1
ff3100e8
ffb40076
ff91ff45
000efdf8
013effe1
ff8a010d
ff840239
fff0fc5e
0065ffef
01670059
fee5fdc0
ffe0004c
0165ffa6
fe41ff2b
ffe0fcbf
00e50024
00ec0150
014bffb3
00f80175
01cffe8b
fee2fff0
fee1008e
0174ff7e
00a400b3
013fffd3
fe9600df
fef2ffcb
ffccff26
ff3dff0f
00a500d2
007f0058
001900ac
fe4c013c
0246002c
0100008c
ff1ffed4
ffa30077
0023ff66
ff68001b
015a00dc
ff2bff24
fedffece
ff13fffe
feaf032a
012a0089
00ae00bd
01e7fdd2
ffd8ff79
febffff1
ff45fe63
ffbfff0f
0047ff3b
ffaa01d2
fee5000a
fe25ff5b
fe83fec1
01210101
0051ffee
002eff2d
ffca0021
00470004
0047ff41
0017009a
0064ff82
fe65fff5
0275fd61
01100047
00040003
01ffff7e
ffe200c4
ffb70048
0021feac
00e7005b
00feffd2
ff660053
ffff00f2
ffb100b9
fe5c0113
fefbff7e
ff6b01e4
ffb4ffd2
0045fdf6
0123ffe5
ff3eff94
0127ff73
feb400d3
0040fea5
ffc5003c
0097ff95
ff81011b
009afec1
ff28ffaf
00490108
fe2a0028
fdfefe8b
ffaeffde
fe54ffc3
017800d0
017b0051
0066ffb0
ff4efed6
00a1ff38
00700004
01c9fff9
00c9005e
009100b2
ff0000c9
ffb70292
fef5ffe1
007c000c
00590082
fe62fea3
006901a2
002cfeb7
ff5e0064
0158ff97
fe8300b9
0090ffa4
0098001b
005c00fc
fff4ffa9
00c1003f
fe98ff9e
018e002b
01e9ff96
ff6afe13
ff9e0016
014a000c
01cc0056
009d01b5
fe4cfff4
034bff9e
0217fd7e
000100c2
01b2ffae
ff5900d8
ff85016e
fdc50215
ff12ff5b
017bffda
00f1005b
ff25ff7b
0110fe81
00b2fea7
fe6dfff0
0180ffe3
001700c7
00bf00de
fec6ff2b
006cfe63
ff880076
fefa00da
fe3f0070
00f201dc
00cdfe6e
013c0034
ff8dff4f
00a10049
01030010
000900ed
ffa6ff41
00c7007f
00710078
ff9b0207
00740023
fed5fdc5
ff8f000f
012eff3f
0187fe6e
fdceffaa
ffc3ff59
feb2ffd4
feec0155
017cff4d
ff68ff17
ffaf0128
fffdff96
0171ff8c
ffc7ff40
ff4200f3
ff4bffe5
feb4ff43
ffda00bb
002f00ea
01a500fd
ff6200b4
011dffad
0080ff3e
ff4400c4
ff060033
fec6007b
ffbb00da
0082ffe2
ffd9000b
00c200d6
01b1fe6c
fee9fefb
fff0004d
0006004c
ff6bffe1
0067ff36
015affd9
00e00185
ff3d0051
fefb0046
ff40ff4b
fffbfee0
01d6ffac
ff2aff94
fec0fff0
008100c5
ff8a013d
005f0089
0131fef7
005b01e1
000afe9c
fe41fe06
ffe1fff0
005c00f6
fec3ff17
ff03fe51
ff37ff0b
004100ed
004b01fe
ff15ff3f
00e9ff77
ff2eff9f
ffaeff8d
00a30039
ff0bfe1b
ffbdff1e
010f0089
000e01b5
fef2ff2b
00c6ffad
ff33ffcf
fffe00fb
0207fe5e
0127005a
002b0071
ff37003b
008dfea1
00fcff67
026f0194
ffa5ffd4
001400e1
009fff0d
ff7affd0
ff9c00c2
ff34007b
ffadff44
ff57007c
ff2a0389
00b30162
0058fff4
0082fff2
008200e1
fea3fe48
0061ff4c
00ba0040
ffb60036
00a7ffd4
00a00199
01ad0006
0040ff76
0127019e
fe98fe46
00f50119
015000bd
00180120
ff710043
0087ff3d
014fffe5
ffba007c
004cff77
0059ff66
00c8ff77
ff27ffb7
003b0010
001c007f
0023fff6
ffdf0021
ffc2ffae
ffdcffe4
0060fff8
00380037
0005005e
0028fff9
ffaaffe5
ffe3ffdc
001cfff3
fff8ffc8
ffb6ffde
0064fff7
ffec0022
ffa5ffa2
ff950042
002cffb3
004c003a
00200052
ffceffd3
0028ffed
0021ffc8
ffbeffd7
001affaf
ffd5ffaa
0028000e
ffff0016
ffed000c
003a0018
001c0009
0088ffc3
ff880021
ff9e0002
ffb90024
0001ffea
0059ffee
0047ffff
0063001a
00190007
001bff97
0042fff5
001affe6
003eff82
0063ff9d
0015ffc2
00320058
ff8e008f
ffd1ffae
00290094
ffb50003
0049005c
fff90008
ffef0006
ffb00014
002dffa2
0053ffc6
0034fff4
ffd7ffed
0022ffba
00340028
0068ffc8
00250028
0021000e
0007ffe9
0055ffd9
ff6a003f
007cffea
ffea0015
00200006
fff4ffe7
ffaa004c
ffcaff9c
ffe3001c
ffa8fffe
ffc40005
ffd4ffeb
ffbc005b
fff90034
0022ffab
0053ffd0
0028ff91
ffe2ffed
008d003a
ffd1fff4
ffbaffca
ffa2ffd2
0016000c
00330077
001cffeb
00250024
0034002a
ffd0002e
ff8a0035
003dff9d
0062ffdd
fff40005
ff9c002c
ffe0ffdc
ffdbffee
0020ffeb
ff61ffce
ffe3ffdf
00210052
002d0034
0022003a
ffceff85
00080014
004bffbe
0023ffa5
000f000a
fff3ffc4
ffebffb4
001b002f
0013003f
fff70057
ffeb0010
0065002b
ff8c0047
00150022
fffcffdc
ffe40006
0020ff70
ffd3008e
0029ffb6
004dffd8
00540037
ff650089
ffc2ffb3
ffc3ffce
004fffec
001a0045
003affe4
0033ffc0
007cffb6
ffeb0062
fff3fff5
fffdfff9
ff98ffa8
000c004f
ff7dffd2
ffe6ffb5
fff00076
003fff97
ffedfffc
0054ff9a
007affdc
000cffe3
0002ffcf
006affe2
000bfff3
ffdeffb1
0012ffb2
0022ffae
00180013
ffca003f
ffdb0067
fff1ffa5
ffa1003f
00540050
fff2fffe
ffdb001b
ffff0012
ffebffea
006f0040
0037fff3
002b0053
002affdf
0013ffee
00320007
ffb9ffc0
ffc4ff91
0037ffe3
004e00b6
0000ffe9
ff70fff4
0009ffd5
001a0050
004f0017
000bffe7
0029003a
0024004a
fffbfffa
ff9afff8
ffd9ffd1
ffe5ffaa
001d003d
0063002e
ffd30022
ffd4000b
005afff2
ffb7002c
ffcdffac
ffc30046
fff6004d
001c0063
fff70035
ffc30027
00390059
000dfff0
008f0020
001cffe9
001efffe
0005fff3
ffb1ffc6
f83e0786
0021ffe5
ffe2001a
0024ffde
ffe00048
00060076
ffd30030
0010ffd8
ffd0ffb6
004bffee
001effce
004c0048
003affc0
ffd4001b
ff97fff4
ffaf001e
ffe0001c
003c002a
ffce0054
0007ff92
002a005b
001f0006
0006ffe7
0026ffdd
ffddff64
00430001
ffb3ffdc
ffd10022
ffbb001c
ff95ffe0
ffbbffd3
ffbf0056
fff1003d
000effdf
ffbfffd5
ffc8fffc
ff7afff4
008e0076
fff9ffc3
00100015
ffef0006
003c0016
ff95ff5e
00160079
00020045
004d003f
002affda
ffc4fff9
0009ff6f
ffecff9b
ff86ffef
fffd0038
ffacfff8
00450045
ffd9001b
ffe5001e
ffdeffc6
00c40004
002c003c
ffc6ff9b
0010ffb9
0012ffe5
004cffe1
ffc6ffe3
ffe5fff0
ffb5004e
fff300c7
ffddffde
0042ffad
00030032
00000036
00090030
fff0ff91
fff0005a
008bffb2
fff70029
ffda0018
ffa4004b
ffc3ffbc
ffb7ffdc
ffc30041
fff1ffd1
fffa000b
ffd10055
00590038
ffe9001e
0002ffe0
0052fff9
009d0010
00180039
003a001a
ffc0ffe0
000fffd8
ffd90034
00380010
ffdb0027
ffe6000f
ffe10058
ff74ffbf
ffc90018
ffa8ffe9
003c002d
ffeaffee
0064ffe4
ffbf0046
0003fff8
0010ffdb
ffc30009
0020ffa0
fff9ffbe
00dbfffe
ff80ffe7
ffb6006a
00400033
ffcc003a
003dff92
ffe70026
0017ffbd
0000ffd9
00340016
ffaa008a
ffd80062
ff89fff9
0066fff1
003d0026
002cffff
ffb7ffc7
000dffcb
ff9bfffe
ffae003e
ffe20021
007a000f
ffd2ffb3
0007ffcd
ff94002f
fff0ffc6
ffd7fff5
00a3ff69
ffdaffed
00400045
ffa50023
005c0004
0039004a
0023ff91
ffe0ffbe
0013ffc3
0005ffe4
002dfff7
fff2ffb6
ffd40048
ffacffaf
ffe5006b
0091ffc0
ffb30043
001dffbb
ff970048
001b0006
0050ffd6
ffe2ffe4
0019ff8c
00120027
ffe7ffa6
ffac0008
ffe30020
ff94ffbf
00270070
006fffc6
fffd002a
ffbd0056
ffefffe8
00210007
0004ffd0
fff9ffb3
ffcc0052
0022ffa2
ffd3ff8c
004affea
fffc003b
003d0045
ffde006e
ffb3ffa1
ffbffff9
ffa3ffc5
00070043
002c008b
ffda0043
00340058
ffab002a
00170097
0010003d
0048ffd4
0013ffb9
ffffffd6
fffe000b
fff3005d
002dffec
0078ff9a
ffeb0080
00030089
ff9bffa1
0002006e
ffd8000b
001c0080
00370000
fff5ffee
0030ffd4
00d5ffad
000affc9
fff80025
001fffd1
ffdeffd2
00140038
ff880081
ffacffc4
00540013
00920017
ffd00038
ffa80012
00400016
ffdfff9f
00190062
ffa90014
00740000
000f0020
fffdffb6
0009fffe
00280002
004f0021
ff980051
00580004
00360022
ffa6ffd1
ff94ffc6
ffe9006d
00300078
ffd70099
0001ff7e
006dfffa
00130006
0073ffd6
00430000
ffd00040
ffefffd7
0015ff86
ffedffeb
0004ff9a
ffb1003a
fff7ffd9
00290091
ffebffd1
ffb4ffb7
0046000d
001a0005
0041001b
fff7ffd8
ffabffcf
ffecffb4
ff71000a
0032ffdd
fff20061
002bfff8
ffef005d
ffad0015
ff87004c
0002002b
001cff6b
ffe20044
ffcdffe9
ffdf0006
0011ffac
ffeeffbf
ffd80024
ffdeffcd
ffa8ffd3
ff980003
ffa40010
0011003e
ffc8fffe
00700015
fff8000b
001c0064
ffd30014
0035fff2
ffed0003
006d0047
fff1ffb9
ff8b00a7
ffb6ffaf
007d00a4
ff7dffe8
0037ffd5
ffb9ffb7
000c0036
ffbffffb
ffbc0026
ff9cff9c
ffeb0068
ffb50052
000d0013
ff8dffab
ffacffec
ffc6000a
000b0028
ffb00004
fff1002e
ffcdfff4
0013fffa
00160048
000cffc1
ffa30037
0012ffba
ffe2ffd4
ffb00051
00480026
0015002b
0019ffdc
0062fff6
ffc1fffb
0020fff8
ffc4ffbc
001d0009
fff4000b
ffd8ff9b
ffe0001c
001e003a
00480008
ffe90002
0002ff6a
0071ffad
ffe6ff9f
ffe5004b
ffd7ff66
0033ffca
fffeffc2
ffee002d
0042fffa
002c0011
ffc6003e
ffbaffe4
0029ffef
000c0005
ffe6ffc1
fff30025
ffffffda
0002ffc7
fff3ffa8
002d001c
ffbdffe9
ff83002f
0026ffd4
fffcffd3
00650025
0013ff71
ffd4ffb7
00230044
000c0037
ffca0048
ffa0ffd4
002a004a
002b0081
00260016
0000001e
00500064
ffe7fff1
0005ffe3
008cffbe
ffadffef
00300021
009dffe1
ffc8ffee
ffccffd4
00660033
ffd0ffd4
001e003d
0049ff81
0025000c
00150018
ffadff98
ffcd0013
ffdeffc5
ff8affc6
ffc6ffcf
0039004c
ffc90046
fffcffda
0018ffee
00280054
ffb40036
ffebff9d
000dfffd
0023ffd6
ffe8007b
ffe30043
ffd5ffc5
0056ffef
0020ffff
0032001c
ffe20008
002c001b
fff5ffec
ffebffe6
ffc20017
004b001e
0004ffe8
0019ffcd
ffca0033
001f001c
002effb5
008a0021
ffa90012
002efff7
0058ff98
009f000d
000b001a
ffddffba
ffc0ffe9
fff40018
ffc8ffec
ffeefff8
000d0007
004e0026
0029ffcd
000d0053
fff3ff87
003dffdd
ffedffcc
ffddffc3
ffbb005c
002d0016
003c0002
ffd1003d
0051fff5
0012ffeb
0064ffe4
0017002e
007bffbb
00430028
ffb1ff8e
0026ffce
002effb4
ffc70011
ff36ffea
ffe40033
fffdffe1
0033ffe1
ffa50031
ffed0016
ffec0000
ffa4ffbd
00050074
fff40059
ffd6ffe3
0007ffed
00590027
ff910010
004affd6
ffcc0052
001d0015
ffac0016
0052001b
001a0061
00140073
00120040
002c000d
ffd80058
ffc80044
00070019
0047ff91
ff8bffec
ffed0016
ffba0031
fffc0056
ff96ffe3
000bffed
0000003b
005dffe1
ffa9ffd8
0019ffb7
ffcdfffe
00340042
0017ff99
00010024
0027007a
ffd5ffd8
ff5dff95
ffdbfff3
0021005e
00250027
fff7002d
0018ffde
ffa0004b
ffe50076
0008ffdd
ffd9000f
00470021
ffb70038
ffa90045
0060ffbd
ffed0012
ffc5001c
ffdaffc9
ffef0016
0044fff1
0015004a
003aff91
ffe2fffb
0009ffeb
0019007b
ffa40013
ffdd002c
ffe70038
ffee0084
004b006d
00370029
ffc20021
ff99fffe
0007ffca
ffc2ffe1
ff870003
ff93fff6
ffecffba
ffda0039
ffceffdb
ffbf0037
0035ffab
fffa003b
ffe3ff9d
00140019
002fffe8
001effa1
ffe7ffdc
002affa2
000f0012
ffcb0001
ffdd0057
0018ffc9
00160000
ffd4fffb
fff900af
ffff0039
004c000d
0037fff5
00350049
ffedffb4
ffc1004d
ffe8ffc2
000d002f
002affea
ff7d0011
ffac0043
0011fff7
ffd7fff5
ffc9ffdf
ff93ffdf
ffd4003f
0064008e
002e002a
ffa8ffdd
ffd00015
00650008
ffd5fff1
ffd7000f
ffeb004d
006b0032
005f003b
0086fffb
ff8b0032
0047001a
001f0019
ffedffea
fffb001c
ffce0047
ffc50001
0028ff96
ff85ffc3
003b0054
00390037
000fffc9
001a0006
004b0007
0075000a
004a002d
001cffb4
ffe7ffdd
ffb5004d
0068ffe4
ffb10046
0055ff9a
ff8a000d
00540081
ffa9002c
003a000f
ffff006d
ffdaff7f
ffcb001f
ffd7005b
0062ffe0
ffd4ffc0
0004ffa3
ffe10070
ffccffca
000e001b
00aaff85
fffd002d
0013ffdd
ffca004f
00390004
00500046
ff8a003b
0071ffb2
ffb60037
ffc5ffc7
00170009
002c0048
fff0ffc4
fffeffc3
0011ffa9
00180072
ff97000f
ff78003e
fffaffbc
000a0003
0029ffec
ffd90024
ffd90023
fff0001c
0040006b
ffa80021
00200085
0003ff36
0032fff0
003fffc5
0003003a
0036fffb
002dfffe
ffc10052
0018ffb3
001a000b
ffd0ffad
001b0045
ffaa0026
ffad002f
ffe6fff2
000ffffe
ffe5003e
0015ffc5
ffcb0026
0013ffff
0024003c
ffeaffb4
ffdfffda
ffe1ff6c
0000ffb2
0036fff3
fff5000f
ffbbffa8
000e0034
000b002f
ff31fff7
ff9e004b
001d0065
004b0023
ffdc0043
ffec000f
ffff0011
005eff6e
ffdd000d
0060000c
ffbefff9
ffc6ffe6
ffcefff7
0075ffc1
0081fffc
ffe3000b
001b0072
005c002a
00240045
0019ffce
0025ffff
005cffe9
0064003c
ffc5ffcf
001aff2e
003bffff
00120003
ffd80003
ffb6ffc3
fffd0056
00210021
ffef005d
fff10055
00220063
0036003c
ff6a0071
003afff7
ffa2ff96
0017001e
fffdffcb
00020008
ffa6ffd8
0011000f
0006ff8f
0012002c
ffd3ffe6
003f001a
ffad0010
000fffc6
ffe10095
ffd1003a
0033000f
004effd5
000f0032
00090031
ffb00009
00c1ffe2
ffbcffe4
ff970085
fff10050
ffb20005
fff0ffce
ffe6ffbe
0074ffea
00110010
ffd60030
00380073
002f0019
ffdcffb2
fff2ffe7
ffe4ffa1
00500052
0053ffee
ff68ffea
00330016
ffc70065
0068000e
00030004
fff1005a
ffdeffdf
000b002e
000a0036
0060006f
fff9fffc
ffb4003f
ff8a000c
0073004a
ffcc0056
0038003a
ffacffef
00400038
0018ffb0
fffa006e
ff52ff88
ffb8001a
fffaffea
001f0049
0032ffea
ffc80002
0016ff92
fff80055
ffb2fff8
005b001a
ffd7ffd0
ffd90025
ffb10037
0007ff79
ffd4ffe2
0026004e
ff980062
00180002
0003ffae
ff8f001b
ffec001f
00340014
0052ff4a
000bffed
0024fff3
000bffdf
ffa8ffda
ffee000c
ff92fff2
00710073
ff8f000b
ff760025
004eff91
0018ffde
ff8f001d
ffafffb6
ffdcfff2
0045ffe3
003fffae
ffb7fff0
ff84ffd3
ffe70062
ffa4ffd7
ffad001c
ff88ffe8
ffb5ffd9
00170038
fffc0040
0047005b
003cff84
001dffef
fffcff83
006efff8
ff5e0020
ff97ffd9
ff8dfff2
003c0069
001f005b
ffddffe5
0006ff87
ffa90069
ffe6ffb5
ffe8fffd
00020001
0036fff7
000023d3
000004f0
fffffff9
00000b2a
00001bef
000009cf
00001621
000003a8
fffff6ac
fffffe8e
ffffda8b
ffffd56d
fffff44e
fffff91c
fffffbb1
ffffc676
ffffff1a
fffff14d
ffffed51
fffffe83
fffff76c
fffffe68
000000cf
ffffe19b
0000062c
0000082b
00003689
00000c08
000006b8
0000047a
00000042
00000957
0000101d
000006a5
00000d4f
00000c6d
ffffff0a
fffffe49
fffffd5c
ffffff09
ffffe996
fffffc2b
fffff9ee
ffffce0f
ffffffa1
00000265
fffffeba
00000034
ffffe5eb
ffffddfa
fffff496
ffffeb28
000005c4
000015e8
00000ac9
000014da
00000da3
00003a8d
00000355
00000cc9
fffff57f
00000195
ffffff98
fffffeb6
fffffefa
00000175
00000571
fffff812
00000dbb
000004ed
00000f07
00005d03
fffffee4
000000c8
fffffd2a
000000e4
ffff9d7d
ffffbbad
fffff335
fffff0aa
fffffcea
fffff845
00000047
fffff69e
ffffb00c
fffff1ad
ffffee22
ffffee88
0000063a
00000df8
00001c6e
00001485
00000ea9
00000c86
00005562
00001527
00000d79
00000373
00000dd2
0000005c
000006f0
00000ccf
00000716
00000cac
ffffd67c
ffffe33c
ffffff2c
fffff785
fffffde3
fffffdcf
fffff210
fffff22d
fffffb8c
fffffb50
fffffa16
ffffe6a7
fffffff6
fffff963
ffffff3f
fffffaa6
00000f66
000013a0
000006c0
00001642
00000051
00000bac
00000a72
000016e8
fffff7b3
fffffd17
fffffc6f
fffff9e9
00000427
000004fa
000027a3
00000909
000007a3
000019ea
00000545
00000223
fffffda2
fffffe03
fffff602
ffffe9ef
000001c6
0000051e
00000aa1
00000201
fffff7af
ffffecfa
ffffef21
ffffe7aa
0000002d
fffffeaf
fffff8ad
000000b5
00000924
00001216
000008ea
000010a7
00001033
000001ff
00000224
000001e2
00002adb
00001ca1
00002bb5
00000215
fffffed1
fffffab6
fffffe37
ffffffef
fffffdbb
fffffc31
ffffed19
fffff4d9
fffffb15
fffff459
fffffba2
fffffa81
ffffff82
fffffd2b
ffffd56d
fffffc8f
00000550
00001510
000015ad
0000051e
000022a4
000001ff
00000258
00003238
ffffc9b6
ffffe191
ffffe3a5
ffffff84
000002ca
000001c1
0000060d
ffffff05
000008c4
00001041
000002f3
ffffffda
0000003b
000000a8
fffffa86
fffffb6f
00001bf9
00001a07
000028b1
000003c6
fffff68a
fffffc13
ffffdb1c
ffffff35
ffffc5a8
fffff200
fffff815
fffffe1c
00000a69
000017ba
000006b3
000000e5
fffff797
ffffeaf4
fffffba1
fffffe3a
0000279f
00001751
0000111f
00001529
000009d4
00000cc9
000001f9
0000041b
fffff44f
fffff99d
fffff191
ffffce96
00000547
000001b7
00000783
00000ba3
fffff127
fffff637
fffff518
ffffeec0
00000127
00000191
fffffdc9
fffffd09
00000894
00000bf6
0000087f
00000f1b
000008a1
000003a3
fffffedb
00002913
00002986
00000fca
00000c72
0000164c
ffffdaaf
fffff553
ffffffb0
fffffdc2
ffffbe1b
ffffe69a
ffffe635
ffffec6c
ffffecd7
ffffebf0
fffff02f
fffff8fc
ffffec3d
ffffffb2
fffff26c
fffffc62
00001711
00002b35
00000902
00000a27
000011be
00000022
00000426
0000002a
000026d5
0000093c
000003d4
000026f6
00000354
00000097
fffffdef
000001bd
ffffe94f
fffffda8
ffffd451
ffffe60d
fffffbbe
fffff455
fffffd11
fffffabb
ffffd690
fffff47e
fffffcff
fffff576
000001b1
000001d0
ffffff26
0000023f
00000558
0000174a
00000db5
000004ec
fffffbc4
fffff133
fffffe86
fffffd0a
00000084
fffffca6
fffffad0
ffffff30
00001afc
00001354
0000293f
00000329
000000e4
00000026
000000f0
00000660
fffff696
fffff69c
fffffd27
fffff822
ffffe416
ffffffd5
fffff76a
0000010a
fffffe43
ffffe252
fffff51e
fffff851
000006a1
000001f5
00000ba8
ffffff74
000015f9
00001563
000001c1
000003d2
00000f0e
000006d2
0000032f
00002a1e
00001b3b
00000992
000004a0
00000b23
ffffeea8
ffffff4c
fffffd3b
fffff6bb
ffffff3e
ffffebbd
ffffd41d
fffff7ad
ffffe251
fffff7d3
ffffe1ff
fffff66e
fffffd63
fffffd5f
ffffd94b
ffffef2c
00000437
000017ab
00000efe
00000ae5
000004ef
00000612
00000a10
000010cf
ffffeabc
ffffe480
fffffb0d
fffff987
000008c5
000005f1
00004ceb
00000e6f
000015b9
00000b4f
0000148c
000001ab
fffff0e0
fffffa1b
fffff3cd
fffff7a4
ffffff70
0000003e
00000463
0000049c
fffff089
ffffed4d
fffffe06
ffffde4d
fffffd3f
ffffefa6
fffffbe0
00000040
00001508
000010ab
000003af
00000077
00000083
fffffda4
000002fd
ffffffa1
000003bf
0000039a
0000054b
000032e1
ffffffad
000000f6
ffffffb9
ffffff88
ffffede9
ffffc919
ffffda1a
ffffc567
fffff838
fffffae0
000001b2
fffffae4
fffff4b2
fffffb63
ffffe35a
fffffbb2
0000013e
000004ae
0000038c
000003fa
00001e78
00002274
00001433
00000ac9
ffffcf11
fffff6e2
fffffa94
ffff91fe
000007c3
00000068
000004d4
0000049e
000008e0
00001dd6
000017cf
000022ba
fffffdb5
00000050
fffffa6b
fffffe55
00000a7b
00000b50
00000a6c
000009fa
ffffe95d
fffffec7
fffffdb7
ffffffd8
fffffb59
ffffe44d
ffffcc15
ffffeef6
000013aa
00000963
000002f2
000000ab
fffff508
ffffd4cf
fffffa5e
ffffde84
0000007f
00000d90
000012d1
00000cef
00001822
000008ac
000003d8
00000b12
fffffc1c
ffffca27
ffffd316
fffff66e
00000c8c
00000330
00000e81
fffffe37
fffff46f
fffff518
ffffb8d8
ffffd26c
fffffde0
0000003b
fffffd53
fffffa9a
00000432
00006c0c
000010ab
000001a4
000017ef
000000b4
0000008f
000005d3
00002a12
000017de
000005fa
00000db5
fffffc5b
ffffff5c
ffffee79
0000001a
ffffe4d3
ffffffc5
fffff44c
fffff229
ffffffa3
fffff6ff
fffff1c1
fffff4ed
fffff756
ffffe1a3
ffffff19
fffff537
00000a4d
00001adf
00001850
00001aee
0000115d
00002222
00004386
0000003a
000007bb
00001046
000002b1
0000080a
00000100
000002aa
00001b6a
000001bc
ffffd6e1
fffffff1
fffff88c
fffff445
fffff19b
fffffd15
0000003c
fffffed8
ffffc083
fffffa45
fffffab2
fffff92a
00000083
00000022
00000b63
0000023c
00000bc7
00000a4f
00001372
00000038
fffffe37
00000331
0000004a
ffffff5b
fffffff3
fffff216
fffffea9
0000006f
0000138d
00000250
00002724
00000d19
000014d5
000005c7
000001ad
00000bb8
ffffff02
ffffa9c7
fffffa11
ffffdbab
fffffded
0000002a
fffffed2
fffffc4e
fffffc5e
ffffd05f
ffffe67d
fffff0d2
0000011f
000005b3
00000d30
ffffff58
000003e6
0000094b
000000f5
0000049f
00000b6d
000017f5
0000186d
000001a0
0000119f
000028dc
0000001a
000007d4
fffff2ee
fffff511
ffffffd1
fffffb78
fffff73c
fffffd94
ffffebc7
fffff765
fffffe49
ffffb94b
fffffd1b
fffffe2c
ffffe22f
fffff196
ffffc46e
ffffedb2
00000e6d
0000014b
0000007e
00000ae5
00001044
00000b24
00000b3c
00001356
ffffd0c7
fffff5a0
fffff0ec
fffff7c7
000007ec
0000091c
000004df
00001126
00002afa
000000c4
00002179
00002dcc
ffffff9c
fffff66e
fffff82d
fffffc27
00000ba5
00000788
000002ae
00001e81
ffffe65c
fffff5fa
ffffeac8
ffffe3d7
fffffa4d
ffffff6a
fffffaa8
fffff9fd
000003a0
00001180
000023a6
000003e2
ffffeff4
0000004b
ffffff33
fffff312
00000a7b
00004464
0000065c
00000a56
000002cc
fffffdd2
000003c7
0000078f
fffffa41
ffffffe8
fffff638
fffff032
fffffe51
fffffe66
fffffcbf
fffffd81
ffffe8f0
ffffee99
fffffca2
fffff90e
ffffffff
000009f0
00000d54
00000003
000005c7
000005e5
00000143
000002b1
fffffcd8
fffff699
ffffb34b
fffff6a4
fffff8bb
ffffff52
000003c1
fffffdaf
000022de
0000493a
000016e2
0000036a
0000038e
fffffecc
00000099
ffffffd2
00000e85
00002c9f
0000334f
000005e4
fffff68d
fffffb8f
fffffcf2
fffffd88
fffff456
ffffdfcf
ffffbfb3
fffff02d
0000027a
00000bea
000000f5
000008f7
fffffae0
fffffa3d
ffffe9f3
ffffe909
00000ae0
000001be
00000c53
00003e82
000002c6
00000509
0000000e
00000bf0
fffffcfa
fffffd5b
ffffdcf8
fffff36d
0000087b
000017d2
00002b66
fffffef2
ffffe7e8
ffffc2a1
fffffebf
ffffeebc
ffffe831
ffffca9d
fffffc05
fffff21b
000011c9
000023eb
00002e1a
00000ec0
00000554
00000750
00000754
0000013e
00002148
00000b2f
0000031e
00001367
fffffa4d
ffffff48
fffffe61
fffff098
ffffd003
ffffec5e
ffffe7de
fffffd1d
ffffff8d
fffffc71
fffff396
fffff95f
ffffe869
fffff93a
ffffb018
ffffee18
0000059e
00003bb4
0000029a
00000d73
00001735
00000b51
000006eb
0000194e
00000772
000027a2
00001b4c
000013a7
000000d7
0000050a
000001af
00000075
fffff9a9
fffffed4
fffffc88
ffffeac8
ffffb66f
fffff7c5
00000009
ffffe9e0
fffffc59
fffffdb4
ffffe4f4
fffff61f
fffffd6a
ffffff69
fffffc08
fffffe10
000028a7
00000f72
00002aca
0000014f
0000077a
00000703
fffffd48
0000009a
fffff51a
fffff8b1
fffffef9
fffff9e4
00000dbf
000012e4
0000073d
00000898
00001226
00001a50
000000ee
00000998
ffffea39
ffffe293
fffffcd4
fffff111
000003d2
000000b0
000005c0
fffffce6
fffff709
ffffed7a
ffffc2bd
fffff3b8
000000f8
000001d1
000000ee
0000006b
00000f55
00000546
000016b7
00001bfb
00000316
00000015
000008da
0000009c
0000070d
00001468
000010a8
00002791
ffffee3e
ffffff7e
fffff9d7
fffff05d
ffffd856
ffffe23b
ffff989a
ffff8f4e
fffffde2
ffffeb16
fffffb8d
fffff473
ffffb86c
fffff596
ffffed26
fffff792
0000072b
00001099
000011d8
000013ac
00001354
000002cf
0000107d
000013e5
ffffe7d3
fffffa69
ffffecc3
ffffe81d
00000fb0
00000df2
0000066e
000006f7
00000392
00000cdd
00000801
00000451
ffffff10
fffffb74
ffffeb80
fffffd98
000031bd
00000154
000010e4
000021c5
ffffd3dd
fffffcd9
fffffa32
ffffe3c4
fffff087
fffff369
fffff44f
fffffe86
00000d5d
0000068c
0000095b
00000395
fffff248
fffffdad
00000178
fffff4f6
000009fc
00000fac
000008ae
00000bda
000003c2
00000901
0000027b
000000fe
ffffffa0
ffffef1c
ffffcb25
ffffe7c1
000000a0
ffffff9b
fffffec9
fffffbb0
ffffe8d4
ffffdcbc
fffff857
fffff163
ffffffcc
ffffff25
00000302
00000178
0000117f
00000aeb
00001996
000003cc
ffffe7b0
ffffd8ab
ffffe788
ffffb7df
00000010
fffffd23
fffff854
fffffeb6
00001395
00000b34
00002a5c
00000d91
00000030
0000041f
00000198
ffffffd3
0000311e
00000779
00001450
00001d1e
fffffb48
ffffffb6
0000044c
fffffd85
ffffb970
fffff30d
fffffd27
fffffae4
00000315
000002ff
000010dd
ffffffe5
fffffbfd
fffff451
fffffa82
fffffa3f
00000632
00000340
00000432
00004a2b
0000161c
00000065
000002d0
00000979
ffffe4d2
0000008f
ffffffdd
ffffffa7
000000c1
00001458
000012a3
0000001b
ffffd91b
ffffd42c
ffffeb6b
ffffee15
fffff7c7
00000046
fffff9e6
fffff12f
000002a3
00000561
000000c4
00000766
ffffd74a
fffffb8e
00000119
fffff5d1
0000159f
00000c74
000021b7
0000075f
00000b35
000001d3
0000281f
00003301
fffff9e9
fffffa80
fffffb00
ffffc041
ffffffc0
00000571
00000d7c
00000299
ffffe3ec
fffffc3b
fffff880
ffffcfdd
fffffca4
fffffd92
ffffeb47
fffffd75
00001189
00001535
00000218
00000e0d
ffffffe9
000001e1
00000304
00000106
00001d66
00000f24
00000273
000038c5
00000388
000001f4
00000004
00000504
fffffb4f
ffffcc3a
fffffc4b
ffffe0d1
fffff090
fffff300
fffff475
fffffb70
ffffee61
ffffcc1c
ffffd7f7
ffffd454
000005b0
0000104f
0000015e
000004ce
00001530
000001cb
00000926
000003c3
ffffe5ce
ffffea62
fffff801
ffffa166
0000032b
0000000c
ffffff14
000001b7
00000815
0000065f
000015b1
00000411
0000036d
fffffabe
ffffffec
ffffffc2
00000c2e
00000cdd
00000000
00000e63
ffffdb81
fffff9e4
ffffff7b
fffff642
fffffa06
ffffe0b8
ffffc2f4
ffffda48
00000b1c
000008e9
00002baa
000006f0
fffff6b8
fffffac4
fffff6f6
ffffff69
00000754
00000c76
000002bc
00000ec7
0000202b
00001cba
000000a0
000009d9
fffffa1c
fffffc77
fffff3d6
ffffedd7
000003f3
00000070
00000089
0000034d
fffffee6
ffffead5
fffffb70
ffffe773
fffffd02
fffff3b1
fffffdd1
fffff8a6
000001db
00001f29
00001367
00004ba8
fffff7aa
fffffd56
fffffea5
fffff83e
fffffeb0
fffffca6
ffffea8d
fffff568
00000d07
00001d08
0000090e
0000053b
000000a3
ffffffce
00000614
00000c4a
00000129
0000279e
000057af
000009ac
000000fa
000005d8
00000861
000001ea
ffffed0d
fffffb46
ffffd6e2
ffffecbc
fffffad3
fffffe0e
ffffffd5
ffffff2f
ffffb7e3
fffff399
ffffff26
fffff905
00000800
0000064b
fffffd55
00000086
000004f8
00000a5f
00000c74
0000098a
fffffe5f
fffffce7
fffff75e
fffffe1d
000005d7
00001702
0000006e
0000079e
ffffffa1
fffffe59
ffffe468
ffffff1b
fffff3bd
ffffee13
ffffe096
fffff638
00001752
0000029d
00000539
00001d19
ffffeb79
fffff563
fffff3ed
ffffff2f
fffffbad
fffffa65
ffffbf43
fffff5d1
00000320
000002b6
0000013e
ffffffd3
00000ce0
0000007e
0000194e
000006f2
00001ca7
00001003
0000291f
0000057c
00000daa
000005cc
00001add
00000175
ffffcd41
fffff667
fffff9db
fffffbb4
ffffedf6
ffffe003
fffff62b
ffffff66
ffffebde
ffffd7b8
ffffeee2
fffffd27
ffffea30
fffff2d4
fffffaee
fffff5fe
0000129d
00000d78
000003cd
000008d5
0000051d
000003a2
00000ec8
00001b91
00000e2a
00001b34
00002aec
0000331e
000001b2
000000cb
00000218
ffffff69
ffffe5ca
fffffdd6
fffff382
ffffec27
ffffff24
00000541
fffff9a8
fffffedd
fffff340
fffff96c
fffffa7b
ffffa96d
00001d33
00000bf8
000006d8
0000082c
00003f90
000013a5
000000a9
000001ed
ffffd07f
ffffe511
ffffef93
fffff6df
000008e0
00000d9e
00000d0c
000006d0
ffffda58
ffffff1b
ffffdcda
fffff89a
ffffebfd
ffffe1d9
fffffa96
fffffac6
00001870
0000018e
0000068d
0000011b
fffff9a7
fffffc0d
000000e7
fffff8d6
00000e0e
00000446
000009a1
00000717
00000209
00000186
0000090c
000001d1
ffffdc23
ffffac9b
fffff14a
ffffe90c
fffff0aa
fffffb3a
fffffce3
fffffc48
fffff259
fffff9ad
ffffff0d
fffff4e4
000000f7
00000a50
00000348
00000101
00000cd8
00002db6
00000122
000007a4
ffffff8b
ffffdd30
ffffe96c
fffff8fe
00000026
fffffdb1
fffff7df
00000171
00001e46
00000c24
00001237
00002438
fffffd2d
fffffc9c
000000b1
fffffe9e
00004079
00000069
00001438
0000011d
ffffffa9
fffff53b
0000013e
fffffcc9
ffffefef
fffff783
ffffd83e
fffff9de
00000146
0000036e
00000132
ffffff9d
fffff61d
fffff92e
fffff817
ffffcf97
0000177f
0000097f
ffffff1b
00000938
00001726
00000161
000002b7
00000ea0
ffffffdd
fffff2e9
ffffe064
fffff983
00000a65
0000068b
00001c47
000008d6
fffffac2
fffffaca
ffffba43
ffffe54b
fffffe1f
ffffef7b
fffff8e8
fffff966
00000834
00001f15
000019c3
00001b42
ffffeb10
ffffe64f
fffff5df
fffff003
fffff7cc
fffffa1d
ffffb4fc
ffffec3a
00000ff5
00000961
0000168a
0000045c
00000c6d
00000c41
00000a04
000004e2
000003bb
00000109
00000560
00000a38
0000057e
000006ad
00000648
000010ee
fffff7f6
ffffcbb7
fffff442
fffffb1c
fffff82f
fffffbd2
ffffffb3
ffffff2d
ffffe2b4
ffffd4ba
ffffb849
ffffea63
0000007c
ffffff64
fffffcca
ffffff5d
0000072b
00000168
00001a42
00000cb9
fffffcb6
00000149
fffffc5f
fffffffd
00001d35
000009e3
0000018c
000012b3
fffffb49
fffffe14
fffff14f
fffffe67
fffffcbc
fffffcac
fffff81e
fffff3c0
00000c7d
000005ae
000004c9
00000336
00000072
00000024
00000032
ffffed6a
ffffddfd
fffffdc7
fffff0df
fffff1d3
00000327
fffffef5
000000d1
000003e7
000001e2
ffffffca
0000223e
000009b0
00000857
0000043d
000003ae
000005df
000027b4
0000015c
000014be
fffffffd
fffffc1e
ffffe9e5
ffffe589
fffff5cc
ffffd393
fffff3ab
fffff80d
ffffff5d
fffff6e6
ffffc837
ffffeeb5
ffffd56b
ffffffae
fffff69b
fffff0f8
fffff4d7
00001d90
00000416
0000044a
00000cb5
000003d0
000027bd
00001efe
0000078e
000020b0
00000676
000020e0
000005a7
00000497
0000031e
000013b7
000009b5
fffff3aa
fffff6ee
fffff890
fffff50b
ffffff09
ffffcefb
000001b5
fffffefb
ffffc16c
ffffff11
fffffe82
ffffe141
00001a9c
00000b1f
000002d6
0000071c
00000ba4
000002bb
000023ba
0000000e
ffffed48
000000fd
fffffba8
fffff616
0000013e
00000b82
000007f6
00000e30
fffff606
ffffdd03
fffff4a2
fffff1e2
fffff3ff
ffffe429
ffffe66c
ffffe38f
00000e3f
00002e46
00004585
00000028
fffffb6c
fffffb79
fffffc29
fffffd1a
000002c2
00000acc
00002e70
0000048c
00000da5
ffffff6d
0000024b
00000289
ffffcb29
fffff38f
fffffa61
fffffaf4
000006d2
fffffe14
fffffe43
fffffd7c
fffffaa7
ffffe408
ffff5f30
fffff30a
000000d0
000004b2
00000015
0000000f
000019bb
00001262
00000370
000002af
00000019
ffffc49d
ffffe4d4
fffff2ac
fffff6bd
ffffffc9
fffff738
fffff71d
00003b32
0000144f
00000561
00003cb3
0000017a
0000115c
0000018b
000005d8
00000331
000002de
00000113
000012d3
fffffea5
fffffbf7
fffff599
ffffffff
fffffa1f
ffffefa8
ffffa6d3
ffffff7c
fffffdf6
0000003b
00000005
000001b4
fffff5bd
ffffcc29
ffffcff3
fffffc9a
000008e6
00001884
00000000
000004d0
00001398
00001e3c
00000037
00000a1b
fffffd94
fffffed4
fffff263
fffffb66
ffffff99
00002efd
000006be
00000059
ffffdcb0
ffffed5f
ffffbd05
ffffe3cc
fffff595
fffffb1c
ffffff8a
fffff8fe
00001487
00001883
00001237
00001529
ffffdb43
fffff6d2
fffff8a8
ffffff77
fffff905
fffff434
fffff8e1
ffffe561
00001e13
ffffffb7
00001aee
00001950
ffffff74
000011e4
00000cc5
000006a2
0000105f
00000a32
000007ae
00003178
00000d65
00000558
000013f5
00000ddd
fffff333
fffffc35
fffff6b1
fffff6f2
fffffdb2
fffff20a
ffffec33
fffffebb
ffffcb31
fffff854
fffff6d8
ffffae66
fffffe2c
fffff7c6
fffffcc4
fffffd6d
00001774
00000d2b
00001362
00001f43
0000025d
ffffff5a
000004b6
000002a2
00000201
000009ee
00001dcd
0000067d
fffff7dd
fffffb0f
ffffff9c
fffffe07
fffff923
ffffd534
ffffc248
fffffe67
0000018d
fffffdba
ffffff82
0000016d
000001d7
00000251
00000cc5
000004ba
ffffc38e
fffff53b
fffff96b
fffff944
fffff915
fffffc59
fffffffe
fffffe29
00000b65
00000178
000001d3
000006d5
00000361
00000c2a
000008d6
ffffffeb
00001816
000008da
00000f97
00000568
fffffec7
fffff62e
ffffe8ae
fffff6ee
ffffe852
ffffe61b
fffffb8f
ffffe1b9
fffffacb
fffff876
fffff569
ffffe774
fffff507
fffffe50
fffff054
ffffb540
000002b3
000000f6
00000004
00000a73
0000024b
000002ee
00001b22
00000c83
00000a4d
000036f5
00008507
000000f7
000009c0
00001c3b
00000048
00000a90
ffffd732
ffffa52d
fffff711
ffffe2cd
fffff7dc
fffffb29
ffffdbfb
fffff8fb
ffffec72
ffffe76e
fffff99c
ffffe8b6
000003c2
000003b4
000003df
0000096b
00000b1c
00000503
0000047b
000034e5
ffffeea7
fffffb84
fffffafc
fffffd77
00000389
000003e3
000015c3
0000118d
ffffea77
fffff985
ffffa8b4
fffff88f
fffffa10
ffffacbf
fffffda7
fffff58e
00001ba5
000005e9
00000589
0000159c
fffff971
ffffee0f
ffffe99a
fffff46a
000000ca
000005d9
ffffff96
000000cf
00000235
000002b6
00000269
00000c7c
ffff8e69
fffff70b
0000000c
ffffd5f1
000000d0
ffffff86
fffffef7
fffffe74
fffff3da
fffffb20
fffff495
fffff849
fffff848
0000037a
fffffb10
ffffffee
00002d77
00001333
000009e7
0000124b
ffffe41b
ffffec42
0000009b
fffff941
fffff5e6
fffff5ea
000001df
fffff5ec
00001de5
000039fc
00000153
0000202e
00000af9
00000da5
0000013d
00000ab2
00000bd9
0000016c
000020f2
00000767
000001f4
ffffff30
fffff3d6
fffffda6
fffffe81
fffffca9
ffffcd43
ffffd9ec
0000035c
fffffe46
00000154
fffffbd7
fffff921
fffffba7
fffff766
fffffe9e
000001e2
000007ea
00000b6f
00000f4c
0000290a
0000033b
0000127e
000025a4
fffff382
ffffee75
ffffd3b3
ffffd37c
0000030b
00001b8c
00000e41
00001180
ffffb783
fffff633
fffff248
fffffa32
fffff5a5
ffffe7a3
ffffec17
ffffed12
0000117e
000008fb
000007fb
00001232
fffff50c
fffffe10
fffffd2c
fffff442
ffffd4ed
ffffe087
ffffe7dc
fffffabd
000003f1
0000057e
0000033b
000003b9
000005f7
00000481
00002876
000002f4
00002bc3
000002cd
00000cc7
00002f5c
00002413
00000323
0000123c
0000146a
ffffe905
fffff566
fffff317
fffffff0
ffffefa0
fffffb40
fffff4c5
fffffb11
ffffeaab
fffff87e
fffff9b4
ffffd954
fffffd67
fffffa74
000001c9
fffffad4
00000aef
00001771
000008a2
00000395
ffffffc4
00000875
00000af5
00000920
00000035
0000016a
0000077d
00000a2b
fffffe97
fffffeef
fffffe7e
fffffdfa
fffff161
fffff74b
ffffd881
fffff7e4
000000f4
00000663
0000046a
ffffff8c
00000aac
00000d48
000000f7
00001f63
ffffff78
fffff396
fffff14d
ffffd7ba
fffff8a4
00000079
fffff307
00000018
00000863
00000692
0000037b
00000681
fffffef8
00000287
000002b6
0000020f
00001345
00000888
000009ea
00000b42
ffffefb7
fffffab6
ffffff91
fffffdaa
ffffecef
fffff3bd
ffffaa5b
fffffde5
fffffbfc
fffffb11
00000065
fffffcf9
fffff842
fffff993
fffff652
ffff7ddc
00000e1b
ffffff5b
000001a8
00000640
00002abc
0000068a
00000486
0000014e
000004af
00001d58
00000fc4
00000555
000016d6
00001d0e
00000e34
00001175
fffff842
fffffb51
fffff79f
ffffefa9
fffffdbc
fffff9ee
fffffb60
fffffbb8
