1002df6e
01fe001d
fd83fea0
fef200c4
018bffd5
ff6c0159
008fff44
ffccffb5
0178009a
ff86ff35
ff4c00ec
00af0026
00f5ffde
febd0035
ff4c0206
0047fde4
fe7a017c
01ccfde8
ffa1ffd0
fdedffef
ffeffed1
0199018a
0039fff3
0084ff26
ffe70250
ff53fe95
013fff7f
01410077
00f10030
fe77ff29
ffae0178
00700095
00d8ff04
fe880046
ff12009a
009a0001
ffb8fff9
fe4d006f
0083fe53
010700d4
ff80ff8f
fed3ff48
0074ff61
ff08ffee
00edff22
00d90033
000f0197
0092ffa0
ffd9ff82
ff76ff32
003cfee6
ff62ffac
00a10025
00360175
fe82ff53
ff2bfd8c
01c30038
0058ffd9
ffe80035
ff050071
00ecfe3e
ff49ffc5
ffe0001b
00c3ffbd
0012ffc3
fe82ffed
00dbff9d
feea0045
0034ff76
0115ff86
fe7b00bc
fd8eff6f
0176ff89
0190fff1
00680256
0178ff6e
007bfde0
fe9eff8a
02aafff4
feb0006c
ffdc00f8
01f4febd
0123fe6e
00620096
fed9ff7e
ff9aff9c
ff7aff1c
018900a0
0104ff65
01bcff5a
fe5b0148
001301e0
fea4fef5
0009fec3
ff9e0165
0016009c
fee6ffb2
013cff78
01e5002d
0177fe6f
fe82ff60
0079ff4d
ffb60120
feae009e
ffb9019c
ff47ffd1
febf00e8
ff11ffd8
fe8fffd7
ffe6016b
0049ff54
00a800b8
0015009b
ff13ff3c
fe2e0075
ffa5ffdd
003200d6
fe590033
fe34ffc3
0006ff6d
ff81ff7f
fff1fed0
00a70028
fee800ef
00a0012d
007100d5
fffe000d
018e0222
fec7feac
fec2ff1d
fdc7006f
0000ff64
0043fece
0000ffc2
00eefe34
006effc6
ff07ffa0
ff61fef3
01a00160
0200016a
fee5fe19
fdebfffd
0030ff72
fe5000aa
fdf2fe85
ffb30077
fff3015c
fe45014c
ff47ffb5
010dffa4
0088ff93
0087fe7b
0054fe1f
015efeb5
013cffec
00a6fedf
00580060
ff8001d5
0037fe1b
01c7fe1b
010d0088
00b600e4
ffa9fed6
0009008d
ffb1fee4
fe5b016a
0043fe87
feec0106
ff69008d
ff93ff76
00fdffcb
002e004d
0151ff6b
feb6ff78
0004004e
fe7bffab
fe7ffecd
ff240045
01080070
0196ff4a
feab0028
ffbffeb6
014bff61
0071ff81
0063ff77
ffc9002f
008a028a
008b0053
ffd60022
ff6a011f
0081ff0f
004afe88
fff70023
00e500e9
00b0ffce
0112ffba
fe9fff6e
018000a9
00d9ff51
fe5effed
00cb0081
ffbb0001
fec3fffa
0205ff5c
00c7ffd5
00ebfe58
fecaffb6
ff34ff09
febc0123
0145ff77
0056018a
ff930081
0000ff0f
fdbaffc7
0105ff14
0054ff08
fe19fee1
febffe88
ffb70088
ffe8ff53
004bfe61
ff76fea7
febefec2
ffb1ff27
017d0124
0167ff5b
fedcfffd
004ffd7a
012a004f
ff51ffd7
ffcf001c
001a0075
00ca01d0
0227015f
ff18fed0
00f9ff61
fff1ff9a
0016ffba
fe79ff80
fecbffef
ff96ff42
fe83ffaf
ffbb0179
fed30016
001cfdfc
fe630081
004800f5
ffdeffd1
ff680084
fecefee5
001fffe3
00bdff61
002ffeda
0079fee8
fff800d5
009efe84
ff3dffb7
009eff84
ff740148
feb800b5
01950243
fed1ffeb
ff59febe
ff6aff6f
ff61016b
00f100f7
ff4afec4
fef500f6
fe5d009a
ffeb00e5
00e6fead
00fefea4
010d0104
ffc0ffe8
fffe016c
ff72022d
001a0031
003dff8a
fef1fee0
fff4ff93
007e009b
ff1cff4e
fe3e0246
01760180
01b9feec
00840126
fed4feee
ff82ff19
00e6ffdc
009f0209
01220051
007000af
0083ffc7
0101ff58
0024fe2e
fe340052
ffe70106
ffcd0151
00bb0068
00f900f8
fe6dff97
ff73ffe9
ff67011d
ff89fed4
0168ff69
ff85ff37
01cfffca
ffc0ffd3
0097ffb2
ff99015a
ffe60042
0050ff6c
fefc01ef
010a003f
011dfdec
00800013
006cffa7
015e0035
ff3e01cc
00ba0198
00d7fe52
fd5100a3
ff9a01b9
0132020e
fffdff25
ff66fff0
00ea0084
0069ff74
ff69ff65
00effff4
0258ff34
017ffe6e
00c400a6
012e0040
01d3ff22
ffbf0072
fea50094
fe80012f
0007ffdb
000e0112
feb300af
00be019a
0055ff0d
00d3ffdf
feb4ff62
ffabfe29
ff4fffc1
ff98ffe9
0001ff4f
ffe7fffd
ff2ffe1c
ffdc00f7
feceffee
ff20ffcf
00ebfedf
00350191
ffa1ff92
ff30ff69
fefb0036
01830021
00040060
010dff38
003efe54
feca0180
0344ff22
017f0080
008fff6c
ffb10087
01350171
023a0019
004fff74
01faff93
00ee00af
0052004f
0052ffa8
ff9dfe98
00fb0096
011100ad
fe42fec0
00c0009a
fff10111
ff09fff3
0033fe76
fefc0011
0028012e
00d600e5
0183ffa9
ff7b015c
00a5fffd
feb9009b
007e00c8
ff160130
ff9d00a8
fffa0034
fe2affee
fecaff10
fd2f000c
ff27ffa9
ffdeff9e
0012feb1
013fff94
0182fdf9
ffd1003e
0093fffa
0065ffd1
ff75011d
ffedfe36
ff5aff60
ff3a0067
00a6fd75
ffd7fe41
ff0d007e
00af00d4
ff81ff6d
00510118
00f9fee7
00ebfd7f
ff5a00cb
ff78fec6
00f5ff05
0143010c
ff9b0122
001eff6d
000c00cd
ff5efdc6
ffc5fff4
ffd1fe45
ff69ffed
ffe10106
0033ffe1
002fff1a
ff87000f
fe62019f
ff5f0175
007dfe0b
ff4c0110
006bff52
fe85ffe3
ff02fe30
feeeff38
fff7ff8f
ff0000ef
009fffee
000d0150
00340177
0008ffe6
ff4c0089
ff880032
0129ffa3
00eefe4e
febd0119
012601e9
fe85ff97
0085ff47
00ed00a8
0006ff8f
fe75fe70
fef2ff50
000d0053
00530024
0008016a
00a50154
00740200
0016007d
ffb9004a
ff48ffed
feac0092
009200ea
0064fdcb
ff8efef9
ffd3ffc7
ffa000d0
0033ffed
012bff60
fe87ff21
0240ffcf
ff82000b
feff00c8
003dfe7e
00bd00d7
00c9feb0
fe760087
ff820298
ff360014
004b004f
ff46fec2
00affeaa
0193ffbe
006effc1
ff20ff90
ff1b01b1
00350022
00c2ffb9
016eff53
00bf0013
fedbff13
00d7ff78
006bfeb2
01a4009c
0210ffbe
fed0ff70
ffd1fffa
009c0053
ffe2ff7e
0035ffa7
00cbff46
0107ff5e
ff25ffb3
0024ffee
011a00a1
fd6a006d
00edfec4
0157ff43
fd120187
fec5ffe5
009effa7
00b600a9
01c90028
ffbcff56
ff82ffff
00820035
00aafdad
01b0014b
fe91fee7
ffc0feab
00caff89
00e6ff5f
01010021
005b0101
010eff6a
0007ffca
ffb7feff
000a0051
0098ffee
ff63fdeb
fedbff8b
005a0150
fe5cffb2
ff6f0164
006dfdce
003b004b
012a00e5
ffa8ff12
011bff94
fff8fee1
0132ff7c
feadff25
003900c6
fff2ffb1
ff6c0038
ffea0083
ff730052
017dfe64
0121feb6
01b9ff19
ffd1fe9f
006bfd4f
00b200e6
fed50205
fe930111
023000fb
01450189
01c400fd
ff58ff81
00f8ff27
ff12fe0b
ff250029
ff54007a
0071ffd8
006401e1
ff03ffe1
ff0eff6d
ff590006
00c6ff76
ffe200e8
00450185
ff0100d0
ffe20012
00faff24
ff85ffe8
00c10206
001a01c3
0133021a
0062fe82
002d00d6
ffc8ffac
ff56ff36
011cff47
ff0b00c9
00d5ff47
0011ff6a
013bff62
0024ffad
01530194
00bcfec5
fe32ff97
ff0c0055
00800035
0086ffd2
012dffab
0131ffb1
fd7a0020
ffb50111
fe940265
ffedfeff
ff30fef5
ff450178
017e0077
ff4e006f
fe77ff5d
01cefec6
ff22ffbd
022ffe75
febbfe0d
0041ffe6
ff8b012b
008fff12
ffc40069
00f70041
003a00ce
00e2ff71
ffd4fefe
00acff88
0020fe00
0009fffb
024bff65
ff82016a
ff5fff4b
0053014c
ff6e0062
011801cc
00580087
002fffa1
008cff37
ff7f0087
ff1c00ab
0120ff79
0297ffe0
fedd002e
0024ffb7
fe12ffd6
015a0017
fde3ff0b
00acff32
ffc6001a
ff1cff64
014cfee9
ffbcfe8a
00960018
ffed01a1
ffa500d7
0119fe4c
fe66003f
fe290006
002affd6
001f008a
fe7e00b9
0004fe69
ff2dff0e
00dcff55
ffb7ffcb
ff71fff3
00b6fec5
fe0b0051
00ccfd35
ffebff01
ff5bff7d
00ce0056
0014ff5a
014300da
00a5ffb1
ff9100b5
005fffcd
01c6ff75
ffd0ff0c
ffbefec6
ff53fee0
ffd2ff8a
008a0175
ff81ffb7
00030082
ffa801b6
012effed
febfff75
01e10050
017afea5
022fff01
0005ff8b
ff6c00d8
0015029b
ff22fded
fee3ff5f
001d0081
0354015d
ffedfe82
ffb5fedf
ffab0124
0030007b
ffe3ff9a
fecdff77
012f003e
015c00b6
0061ffe3
feef001b
0190ff4e
ffc4012f
00b7ffda
ffe0ff1a
ffc3011e
0179ffa5
003cffb6
0228ff46
00d1015f
ffc0ff38
00c2ffe3
fea0012f
fee0ffd2
0048ff8b
003bff32
fe8d005d
fea8009e
febdffc4
ffa5ff69
fec30188
feafffee
fece0022
ff22ff88
009e0079
00c80054
003901fb
0036ffd8
ffe0ffe5
ffd4febb
0019ff4b
ff71ff1f
fd38009e
0038ffdb
ff7a00bb
fef2004c
ff620120
ff01ff98
fffb0132
ff62000f
0112006c
ff010017
0118fe7b
ffc80025
01c00019
00a1fecc
feb60037
0077002c
0010ffe0
ffc8ff9d
ffc6ff49
027cfee8
fe69ff91
00cfff76
004ffff1
ff67ff24
ffab0018
ff22ff65
ffb7ffd5
fed6ffa5
ff19ff6e
005efe86
00310002
005b0124
feb6fee1
0134ff9e
0086feaa
001c00e4
ffd7ff5c
0032ff5f
ff4aff13
024400ed
ff47015f
fee40125
0057002f
ffd3ffe9
0048fee6
008a019a
008e0005
0099ff43
0160fee1
00d20145
fe0a0056
0079ffd2
fd80ff1c
ff650045
0015fe77
0171ffc2
0032ffbe
009e00be
00900015
025afe64
005501f3
ff23ffd6
fe38fffe
ff51002b
00100197
ffb8ff68
0297fee5
01eeffa3
ff08ff93
017eff04
00900093
006aff66
fe89ffce
011f01b7
ff16fe16
fe71ffeb
00650102
00cd0039
fead0050
0064009f
ff2a011a
0073000e
ff4f0118
fe85ff40
ff9c01ad
000d0080
003eff6e
ff29ff23
ff3800d0
ffbd0086
00a10108
001efecb
00b2ffc8
ff2700d9
000a00e3
0143ffdb
ffc40084
0032fe29
ff8200d4
0022ff10
ffb9ff05
ff970113
0006fff0
002d0048
ff2f0293
fefe0052
00a50154
00cdff41
00c4ff0c
fee900b5
febcff53
fea0003e
0173008a
001aff44
009f011d
fec2025d
005aff6a
003801e5
012900de
00caff9b
0169003c
005dff86
00b800d1
00d4fef4
ffe8ffb3
fff301df
ffb5fe9d
0100ff2a
fd5901b9
01dbff49
0030fefa
0081ffbc
fffdffe8
0098fd88
00e1fecd
0113feee
fd2f005d
0078fe9a
0127ff7e
01020041
ff260112
0131ffe3
00f4ff51
0015ffde
ffbd0075
007fffdf
00c70079
ff45ff6d
002bff2b
0105ffb7
ffeeff09
000900b2
ff3dff18
00110136
fedb0057
00a6ffdf
ff4f0014
0005001e
ff6801e5
ffbeffe0
00a4ff36
00fefff1
001fff46
ffa60127
fe70ff3a
00a1ff94
fff8fd4e
006bff08
0057ffc2
009efe8f
00850062
fff2ff33
0032005b
ffcf00f6
fe36ffd7
0165005d
0145ff42
ff09fe89
ffc9fe04
feb900e7
fff5fec2
ff52fe40
ff000053
0170ff19
00fa0168
005affc3
0188001a
ff82ffb6
00a0015b
fef2010f
0006ffa2
fe800046
ff4f0005
fe690062
fea0ff11
00d7012c
ff96ffd2
00a50144
001000c1
ff0801d1
0161fed5
fef8015c
01a50122
0071ff38
008fff9c
ff95fffe
025300d7
fd94ffe7
002800eb
00a9ff70
004effee
fe29feab
ffc4012d
00d4ffee
ff190111
019bff55
01960083
00760043
003dff16
0170fef7
00bcff5c
01010014
fe5d0023
0018ffbf
015cfe90
ffcfff4a
003eff96
fe87005c
01eeff08
006c005a
ff89ffd1
ffb50002
0137ffba
ffaeffbc
00b30003
014d0173
feee01c7
fec200bd
ff5f01a0
fe20002a
0016011e
fe91ff46
ff29ff19
ff220171
fe5dfff2
00dfff98
001e002c
002300b0
01e0ff06
fed2ff82
00700238
ff53ffec
ff19ffb7
0052fff2
0040001d
ffdd00ac
0175007b
00c2fe73
ff7400a0
028e015b
ff0fff5d
0092002d
0026fe5f
ffa4fec2
ff280065
011b0128
ff85ff1a
012a003f
ff8e0043
0089ff29
ff9cff0f
ff60fee4
ff65004a
007afec0
00ed0005
ffc40128
ffbc013b
004d0195
ffec001c
ffd5ff25
ff5bfff6
009e0069
000d0018
01460080
01a40036
ffb7ffa0
ffa3ff32
ffc400fa
00beffdf
00dd00d3
0088fe97
0038fff2
fff20011
ff97fff2
ff8fffe7
fff9007e
0027ffc3
0010ff96
ffdbffe9
ffe3ffe7
ffac0014
ffd2003c
ffbdffbe
0029ffb5
ffaaffed
002b0020
001bffc2
ffda0032
ffa4ffc4
0037ffef
0007fff2
001cffd9
ffd0ffed
ffb50005
fff0ffde
fff0ffeb
004c0028
ffdd001b
fff4ffd0
fff00037
ffe20043
0001ffc4
fff1ffe7
0013003d
00390018
003cff94
00030016
00540044
ffe1fff7
fff2fff0
0008000b
ffdc002a
000dffd6
00250024
ff81001e
0010fff4
ffeb004b
ffde002e
fffe0099
0010ffe7
ffdfffdf
00340019
001dffff
ff92001a
0008ffd9
003dffcc
0058fff0
002dff81
0025000f
00080003
000b008b
fff3ffc4
007bffba
ff95ffd4
ffcdffd1
0030005d
0006ffa5
ffedffee
ffd8ffbb
0060ffda
ffce0033
ffee009c
009dffde
00500059
00420015
ff55ffab
00290094
ff730032
ffe3ffe0
007c0089
ffe4ffbf
0001ffe4
00670033
ffff0016
ffd8ffdf
0041ffd6
ffe50084
ffd0002e
ff9f0018
ff71ffa3
ffccfff3
ffc10063
0039ffc4
0048fff7
ffc20036
ffec001e
006b0019
003fffca
ffe10048
ffebffb5
fff2ffaf
ffd9005f
ffc8fff2
fff2fff2
ffd5001f
ffe1001d
ffd3ffcf
ffdaffd1
0075ffe6
ffd0fff3
ffc10019
003e0043
ffefffc3
ffc0003e
ff5e006e
0038fff3
0046fff5
ffc6002d
0025fff8
0038ffa7
005e004d
ffcffff6
ffebffe1
fff0ffbb
ffc9ffd2
ffea000f
ffaaffdf
0017005b
fff30020
fff6ff50
00030028
007c0024
ffbeffc1
fff00022
0078ff97
ffcdffed
00870004
0035ffff
ffc1ff9d
006a0011
0024fffc
ffecfff7
ffce0000
ffbeff87
0063007a
fff000a4
001d0084
ffd6002c
ffdefff7
fff9ffb9
ffea0053
ffa8ffe0
0015ffeb
fff1002c
ffe20016
0006000e
ff86ffec
ff9f0023
ffe9004d
ff94002f
ff68ffbd
ffe90018
0033fffd
0030ffd7
fffc005d
004effd4
ffabffc0
0021ffb6
0055fff7
ff9b0061
ffb7ffb9
0067ffe0
ff82fff8
fff7ffd3
004f001a
001cffec
00090063
001cff73
0012000c
ff9fffef
000bfff4
ffce0002
0067fffe
fff9fffa
0015ffb7
002effc2
ff8b0007
00a0ffdd
ffabffbe
ff990047
00320002
005c0062
ffcbfffb
ffe7002e
ffd4ffb3
007b0006
001d0008
000c004b
000e004c
001dffdb
fff50005
0055003f
000f004d
ffe50028
0055fff3
0071ffa0
ff52ffe8
0046001c
00b20031
fe110242
ffc9fffd
0076000f
00080010
0035ff49
ffe4001b
003e0036
ffa9002b
004effc5
ffcfff9b
00060021
ffd2001f
ffa10033
0010003f
000effa0
004affa9
ffd40027
005e000f
ffef0027
ffd70048
001fffe6
ffdb0002
ffd60030
00440006
ffcf0013
ffa90070
0015fffa
0002001e
ffec000a
fff5ffba
0028000e
ff88ffe9
0016ffce
ff9ffff5
ffaa0061
000afff0
ffe1ffed
ff4efffe
ff690009
ffed007e
0039ffe8
ffcefffa
0035ffe7
0008fff3
0052001f
fffa0045
fff1ffca
005c001a
006b007d
0047ffe2
001e000f
0012001f
ffa4003c
fff60029
ffb5fffa
ffccffc7
fff4001e
003bffe0
ffe3ffcf
00040040
fff8ff90
ffe0ffcf
ffc20003
ffe2ff53
003affe0
004aff63
00860042
ff5efff4
ffd2fff6
ffde0060
ffee003f
00400003
0005ffac
00100040
005d0014
0018ffdb
ffd30007
ffc1ffdb
ff9cffcc
0022000c
ffd8004c
ffa4ffe9
0007ffd8
00750016
fff90009
00110009
0053fff6
ffe1ffc1
ff620023
ffd8001e
00000009
001e000b
ffe20007
0013ffd3
0012ffe9
007fffb7
ffbf0056
ffbaffc5
fff0ffaf
0019ffda
ff6bfff0
ffbe0036
ffda0073
ffd90047
ff8a003d
ffd8fff5
0006000e
004bfff6
ffbffff5
fffdffea
ffb90018
00100009
ff53ffa8
0056001a
001b0060
0033ffed
ffc9ffed
0037ffec
ffe8002e
ffd3000d
0007ffe4
0026ff54
00080010
fff9ffdc
ffc9002f
0027ffdf
ffb5002d
ffd0fff3
0020ffd9
0029ffdf
0054ffa7
0018ffc5
ffde004d
ff8c005d
0042002a
ff6a0027
ffda0042
003effb0
0010ffb8
0038002c
000e0059
ffd60021
000f0017
001f000b
0007ffc7
0082002d
002fffc8
ffeaffdd
ffe2fff5
ffc7ffd1
ffa10039
ffabffcf
ffb9ffd4
0007ffb6
0032ffcc
ffb3003f
ffc900a8
ffbbffa9
ffd00079
ff7a0033
006600ad
001affee
ffb8ffca
0008ffc5
0017001e
ff7b000d
0025ffb8
ffe4005f
ffe1000b
001f0000
0093002c
003b0078
ffec0026
ff80ffee
0024ffb0
0026003d
ffcd004c
ffffffb9
0027ffdc
00370032
0011ffd6
00230092
0040ffeb
00150029
fffaffa4
0012ffe5
ffbc0026
ff9f0044
ff85002d
ffa30007
fff20033
fff5008a
ffd2000c
ffc9ffba
000d0070
0000ffce
004bff6c
ffd9ffe8
00190008
00210039
ffebffd8
00110004
ffe4ffe1
ffe60056
0058000e
0041ffc3
fffafffd
ffc70022
ffe9ffde
00430080
ffd7ff91
00870003
ffa2fffd
00580049
001c0060
ffdb005f
fff8000e
ffddffaf
ff98002a
0019fff2
0033ffec
ffb3001d
ff99fffa
ffe2ffe4
ff65ff8e
ffc4ffe4
00370033
ffe5ffea
00a60032
ff860024
001c004d
0038ffff
fff9ffd6
00460045
fff6fffd
0000fffa
0005000c
ffc30034
ffe7ffb6
ffbd0016
ffb3ff97
ffeafffa
ffdd0080
ff4fffb6
ff950035
0025ffd6
ffef0058
ffff004b
0045ff9f
001c001e
ffd3ff87
ffec00d5
ff5f0022
fff60038
00520021
002bffa7
f2890d18
fff70025
0043ffb9
ffd3ffef
006d000e
ffe70022
003d0029
ffe6006e
001cffff
ffd6ff97
00460002
ffb6ffeb
ffcf000f
001dffe2
ffe40057
0015ffac
000d0079
001c0085
ff810009
005b0023
00b0ffde
fff4ff96
ffa3000e
ffe20072
ff750020
0057007a
ffbaffad
0055ffc4
ffae0016
ffb20009
002affe8
ffe10055
0033000b
003cffdb
ffd7006e
ffb6ffee
ffc30017
fff00036
0042001a
0022ff92
0061ffda
ffcdffdf
fffdfff3
ffe20003
fffa0070
ffc1fff3
0031ffe7
0006ffe4
008b0024
fffe000d
ffd50069
ffc7000a
001c0011
ff88ffb6
0024ffd9
ffff002d
00680073
ffeaff81
fff50080
00340001
006f0002
00350016
002ffff4
00090047
0006ffff
ffd6fff7
0005ffd4
000c0002
ffb40031
000bffe2
003bff8f
000dffa4
00450094
0042ff96
ffd8001a
ffd00078
0013ffb6
004cffb8
005e0009
0001ff96
ff360022
fffdfff3
ffea0010
ff89fff2
0032003c
ff8e008b
ffd90011
0021005f
00480073
ffe2001e
ffa50003
ffe2ffe6
0010ffe3
00100043
ffa1fffb
0055fff7
00aa0025
0018008b
ffe8ffb8
ffd7ffcd
ffa1ff87
00810025
001f0009
003f0012
00150014
ffebffa5
003b002d
fffaffb2
ffd1ffcd
fff7ffe4
003cff8c
0003005b
fff0001f
0067ffbc
fffcffb1
ff470047
ffdd0003
ff9b0000
002c0076
ffd00018
0002004e
00300001
00540015
001b0047
ff91ffb4
0024ffaf
0008000e
003f0033
0023ffbd
ffd6ffef
0016ffdc
ffe50024
00290002
ffd0ff97
ffca000e
002e000c
0027ffb8
003a0039
0071004b
ffd1fff6
ffe7fffb
001c0026
00290047
ff97003e
fff1ffe7
0017002b
ffbd0006
ffefffaa
fff1ffd3
00170047
0023ffe8
fff2ff88
0003ffcd
ff92003d
ffb80006
0036002e
ffea0035
0022ffbd
ffa5ffe0
00030009
ffa2ff7a
0061001b
fff8002d
001d0003
001d001f
ffbfff3f
00260004
ffd3005f
ff9cfff4
fff60056
002bffcf
ffabffe6
003dffaa
ffe20016
ffb9006e
004dffb6
000effe8
fff6ffc9
ffe0ffba
0016008f
fff6fff1
004a0034
003cffe0
000b0043
ff7f000c
00070015
fff1ffcf
0078ffe0
ffddff95
ffff000b
fffc0019
ffe60047
ffa8fffd
0043001c
0063ffa4
fff70004
ffa1ffb7
fff9006d
ffa4004d
ffdb0008
000d003d
0010ffce
0022fff5
0004001f
ffabffd3
00090036
002a0040
ffceffe8
ffca0033
0025fff5
000affd5
0051003b
0025001f
fff7ffaf
ff9efff3
fff4ffeb
0028000e
ffc10031
000fff94
ffe0fff2
0021ffe5
fffa003a
00360045
0006ffeb
fff4002c
002bfff3
00350039
fffc0069
0032ffcc
0015ffda
ffe3ffff
0041ffa0
0075001e
ff850022
fff50068
00370010
002b0025
003dffa3
006fffd7
ff9dffe1
fffd0033
ffea002a
ffe2001e
0015ffc7
0014006e
0025ffe0
00370024
00110009
ffa70045
002ffff6
ff730041
00010061
ffdbffb4
ffa70035
00290009
fff6ffeb
ff960021
001dffbf
ffcbffd3
ffd0fffe
004bffda
005dfff1
ffe9ffef
ffe700b3
ffe30029
000b001b
005d002e
005fffc3
ffbf0014
ffc4ffd2
ff9efff9
0098ffe8
ffd7fffc
fff1ffe3
ffd6ff7e
00390067
ffb3ff57
ff8affd7
ffff00d8
003fffd9
001effe1
0038002a
ffc7002d
ffaaffbd
fff5001f
002bffc0
ff70ffdc
0014ffe1
0011ffb2
0028ffd4
ffe0ffcb
ffdefffb
000e0006
001fffff
ffcc0045
0009ffc7
ffc5ffc5
000900e2
ffc400b6
0013000d
ffd3ffd0
ffb90065
fff500b7
ffedffe8
ffb9fffd
003b0025
ffebff82
0042003b
fff8ffb9
000effcd
0041ffef
001cff9d
ffebfff5
ff9bffe7
fff90033
ffd90018
fff2ff9b
0016fff6
0019ffef
ff9f0027
fffeffd3
00670041
ffbf007d
ffe1ffa0
ffffffcd
ffd5ffd8
0021ffb3
ffe4ffc1
ff9f005c
0021005a
00500045
ffec0003
000c0024
004fff71
ffea000e
ffd40039
0022ffd2
fff8ffb7
0087ffda
ffe80027
ff5b001b
ffeb0021
fff9fff5
0030002b
ffd0ff5e
00600027
00610001
0029001a
0058ffbf
00390056
004cffd4
0039ffe3
ffd3ffef
ffe8fff5
00810015
0034ffc6
0052ffe4
0028002c
ffa7fff4
00710029
fff90079
ffdcffc9
ff9a0009
ff3fffc5
000fffc9
ffb60034
ff88000e
ffdcffed
00100042
0049ffe1
ffc8ff62
fff30051
000e0008
000f0071
00050065
00250018
fffa0078
ffff0066
005f002c
ffa5fff7
0015ff76
001f0068
ffc9ffe3
0017ffcb
ffe8fff1
fffc0037
0030ffe2
00060021
0039ffd2
0034ffd8
ffc6ffd1
003cffad
000cffdb
0042fff5
ff8affb6
006d0052
ffdeffbd
fffcffd0
ffdb0022
ffd80068
004dfff0
002d0009
ffb4ffe0
ffd1ff9f
001dffcf
00480001
006affcb
ffc4ffd7
fffa0024
ffbcffe6
ffb3ffec
ff9c0042
003f0002
0032fff8
000d0015
003d0054
ffdb0025
ff99ffe0
0057003b
ffcbff9d
ffbf0042
0006000a
ffea0013
0041fffc
ffae0032
fff30023
ffe7004b
ffc9ffef
0091ffb8
0055ff9c
00240024
0036000c
ff88fff1
ff95ffe9
ffe90049
000effc9
00090003
ffd8ffee
0042ffd1
ff8a0045
003dffa0
002c004f
ff90ffec
ffd30009
001c0048
001c00ad
001a0068
ffe70009
00740040
ffce0007
002f0074
0023ffbb
004f0001
00250051
ffe8ffcb
ffa9fff0
ffd80087
00200071
ffebffc1
0049005f
000a0047
0010ffa5
000e006b
0029ffa4
000cff9f
002cfff9
00260005
ffb7ffff
0012ffd2
ffcbffe7
ffdf0059
002d007d
002cffdc
000c0054
ffecfff0
fff80026
001bffed
0015ffba
004affcb
00720066
0012ffdb
ffce0056
ffd7ff98
000a0017
ffe5ffbf
ffb30020
ff96ffb6
00930023
ffa60064
00530041
ffa2fff7
00680049
0014fff9
ff7dff84
0020001b
0001ffa5
00280042
ffc10077
000affaa
0024ffac
ffb5ffe8
001fffba
004b0030
fff3000a
ffda0009
001a004e
ffc3fff3
ffe3ffb3
ffd6ffc2
ffe80055
ffe60055
007cffea
fff8ff9f
0074fff2
ff8bfff9
00290033
002a0003
ff87ffb4
00270011
ffe20003
ffa5ffa3
0055000c
ffc7ffc5
ffaa004b
ffe40064
fff0fffe
ffdbfffd
ffccffa5
ffea0049
ffe8ffff
000f0029
006b005c
ffca0052
ffcdfff7
ffb4ffb2
ffe1002e
ffe5001c
fff90038
fff2ffb1
00600005
ffb3004e
0001ffb1
ffd6fffb
0014ffb6
0090002a
ffb0ffc2
005800c0
0002ffcb
ffbeff63
ffed0044
ffecffc1
ffb6001a
ffdcffbb
008b0070
ff930049
00320040
ffdc000d
0049000e
0002ffeb
0019ffff
0000734b
ffffab1f
ffffcf25
000056d0
000048c8
00000c8e
ffffd0e6
ffffd73d
fffff939
0000150e
fffffed0
ffff764f
ffffc861
00002f08
00002ec8
ffffd508
ffffc97f
00002327
00002964
ffffa4bc
ffffdef0
ffffb373
000037e7
000023bd
00000c0e
ffff26d7
ffffe3d2
00003571
000046b9
ffffff83
ffffcb5c
ffffff79
0000536c
00000664
000013d4
00002b6c
00003554
000058aa
ffffc8c7
ffffc25d
ffffed25
00005985
00000afb
ffffe33e
ffff7e23
00000c34
00000b68
00000a4c
ffffab64
fffffa3a
000061ca
0000066f
ffffe710
ffff9a5b
00002df9
000056d3
00002cbe
ffffd8be
ffffdb15
00001e86
00002747
0000141e
ffffac37
ffffcd22
00000556
ffff9f99
0000019e
0000a8b5
00003c5e
fffff1e0
ffff7bb5
000017ca
00005ea4
0000570c
ffffd41a
ffffe427
ffffb687
000037d7
00002311
ffff852b
ffffd07f
000025b2
00001824
ffffa3ad
ffffccf5
ffffe245
00003d21
ffffd98c
ffffb025
ffffbec7
0000368a
00003285
0000302a
ffffde36
ffffe93f
00008453
00003346
ffffb9ab
ffffbef7
0000912a
00005f85
fffffe46
ffffd18d
fffff00d
00001296
00005dca
fffff5e2
ffffc779
ffffe5f3
00000fd0
00001ce2
ffffe4e1
ffff937e
00000f74
00001b87
ffffd52e
ffffbbe3
fffff4b0
000029bc
0000183b
00000317
ffffc1dc
fffff910
00008ca8
00001538
ffffee0b
ffff91b7
000011a8
ffffc95f
fffff8ed
00002946
00000fdf
00007353
ffffe8de
ffffd503
00003f57
000046b3
00001e49
ffffc8d3
ffffff83
00000594
0000349f
ffffb764
ffff9a37
00001586
00008756
ffffeffe
ffff94e3
ffffe1ea
0000222d
00002a37
ffffd641
ffffdb7d
0000030e
00000ed4
00002af2
0000143f
ffff95df
00000900
0000928f
000004be
ffffc861
fffffa99
0000663c
00003157
ffffce73
ffffe0fd
00001996
00001580
0000311e
ffffeb54
ffffb7f4
fffff963
00005638
00001621
ffffb173
fffff9af
00005fc5
0000130c
ffff11dd
ffffda88
fffffb53
00001769
fffff548
ffffc5da
fffff0c1
00002bd7
00004bfe
00001ce1
ffffe54a
fffff9d2
00002ed1
ffff9dd5
fffff234
000041f3
fffff8d8
00000975
ffffb459
00000b96
00003a59
0000297f
ffffcd1d
ffffda7f
00005591
00005aa6
000045b0
ffff8f26
ffffe7f2
0000704b
000014f1
ffffb316
ffffb01a
fffff84f
0000341b
000004ec
ffff7a25
ffffdf07
000012b6
000033c0
ffffec28
ffffcfa9
ffffe1ef
00004d92
0000462e
ffffe950
ffffa0d8
00001eea
000010b2
000028ed
ffffd150
fffff6b2
000067ae
00008b2d
00000538
ffffbf1f
00000292
fffff7d3
0000304d
ffffddba
ffffc89c
00002802
0000362b
ffffbd47
ffffc43d
ffffc941
00001e2d
00005ac6
ffff9c1e
ffffd371
ffffe9ab
00002ad5
00001871
00000f14
ffffd61a
00000a57
00001bc5
00002074
ffffb9ba
ffffcfb9
00002faa
00001bd7
00002167
fffffcd2
0000020d
000003ce
00007c91
ffffef32
ffffcab8
ffffc9aa
0000492f
00002eaf
ffffec5d
ffff930a
00002c20
00004ac2
ffffd3de
ffffb7f7
ffffe4b5
000016ae
00001943
00001254
ffff7d2a
ffffe459
00004309
00005309
ffffde7c
ffffdcf7
00002485
00006418
ffffdeb7
ffffe3c2
0000529c
00004c0d
00003520
ffffc644
ffffdcb6
fffffa4a
000044e0
00002b89
ffffbcae
ffffaf2f
000000d4
00005067
fffffe60
ffffc3eb
ffffe7ae
00001522
fffff3aa
ffffd374
ffffe3f0
000030fc
000014dc
00005e5e
ffffbcd5
ffffe5da
00004e1a
00003a98
ffffff91
ffffa29d
ffffd96b
fffff796
ffff8822
000005a9
00006d88
00008757
ffffec10
ffffbb44
00002264
00007277
000056c7
ffffcbff
ffffdd79
ffffe218
0000206c
00001104
ffff76ac
ffffe376
00002b1c
fffff1fc
ffff9b0d
ffff6498
000014ed
00003c06
ffffdbee
ffffa653
ffff9e54
00002b6d
0000543b
00005967
ffffd63a
fffff410
00007506
00002295
ffffc901
fffff85b
000019f4
000017f7
00000643
fffff092
fffffde0
00001c33
00002b8f
ffffc6aa
ffffcca9
ffffcbc3
ffffff12
00005623
ffffcb82
ffffef2d
00004f00
000051d6
ffffc982
ffffa8fe
ffffdb59
00002f47
00000de4
fffffb65
ffffbf50
000011a2
00001b15
00004909
ffffe717
ffffd735
00001310
ffffb7a6
ffffc17d
000035c6
000039ec
00003661
ffffe43d
fffffd88
0000556c
00006fa4
00000758
ffff2750
00000098
0000328c
00002558
ffffeaca
ffff89c7
00002913
00002131
0000099d
ffffe2ee
ffffe2e8
00000415
000032b1
ffffaca0
ffffcb02
ffffe93c
00002578
000008cf
fffffd5e
00000123
000030d6
00004ff2
ffffed8e
ffffd296
000020ce
000052b7
000013cb
ffffc03b
ffff4c33
000027f0
00003e2f
00000728
ffffc2a1
ffffa1e6
fffffab5
00002c13
0000100c
ffffc7e0
fffff719
00005b7f
fffffce2
ffff91b6
ffffb99b
ffffe242
00001cf3
ffffa9db
ffffdb3c
ffffbc74
000047e8
0000256a
00003b9b
ffffcffa
ffffdf72
0000cead
ffffc1ae
fffff5f5
000036b2
ffffda9c
fffff345
ffffe34e
000034ae
00003fbc
00004251
ffffdec2
ffffc53f
00006196
00007987
00001557
ffffd8a1
fffff8ad
00005d6c
00001333
ffffa789
ffffdec5
ffffe444
00011cb5
000000de
ffffc395
ffffc6cb
00002665
0000381d
ffffe267
ffffa00d
ffffdc49
0000372b
00002174
ffffa5f2
ffffe0bd
000015dc
00001dbe
00001dcc
ffffb565
000005f1
0000884d
0000546e
fffffc05
ffffc481
00000fb4
00002d39
000018cf
ffffdd05
ffffb18d
000035f4
0000996d
ffffe65d
ffffcb3f
ffffcc58
00000a68
fffff562
ffffeb97
ffffd44f
00000a91
000025be
000004e2
ffffe9a5
ffffccbf
00001b07
00007de4
00000927
ffffbbec
fffff3d1
00008f46
000032e3
000019f5
fffffac5
fffff64a
00001732
0000659f
ffffccd5
ffffbeda
ffffcc25
00000d6e
000048de
ffffe940
fffff69b
00001815
0000120c
ffffc735
ffffa3f9
fffff04e
0000398c
00001e8b
00000643
ffff691f
00000a7a
000060f8
000021c7
ffffd84c
ffffdc7e
00001a14
00005e31
fffff0ee
ffffeb5a
00000a1f
0000504b
00001891
ffff8e9e
ffffcef2
fffffe5b
00004efa
fffff2b9
ffffdb93
ffff60af
00000b58
0000c94f
fffffed5
ffffbd53
ffffe537
00007b95
ffffe004
ffffd478
ffffe6b6
000006e4
00004204
0000150a
ffffb869
fffff12e
00009930
000036ae
00000744
ffffb1e6
fffff290
ffffd725
ffffd8f0
000042cc
000052a6
0000566b
ffffc7b6
ffffe544
00000326
00002e89
0000179a
ffffb00f
ffff9c58
fffff77a
00009a1e
ffffeeb9
ffffa5d0
ffffec54
00003388
000006a4
ffffc081
ffffecab
000007a9
000029e7
ffffcbb4
ffffe757
ffff7fac
0000182f
0000192c
0000633f
ffffa60b
fffff2b6
00004b52
00002183
ffffe79f
ffffd5af
0000577a
0000503a
000005cf
ffffaf96
fffff8bb
00002b63
000018e2
000002c2
ffffb511
ffffe206
000064c6
000003cd
ffff76fc
ffffc2cc
00001d96
00002d7d
ffffccf0
ffff8e71
000004d2
000021ae
000004bb
00000818
ffffcb1e
0000107a
00008cae
00005b6f
ffffed7e
ffff978a
00004e4f
ffff8c24
ffffef0e
ffffee95
00001454
000011c2
ffffce68
000008a0
00006ec5
000027f4
ffffe740
ffffcc22
00001ebc
000036a6
00002445
ffffd223
ffff9e24
00002980
000047fe
00001747
ffffc288
ffffd50a
000025d4
0000277d
ffffe4ae
ffffb61c
ffffee43
000015ee
fffffaa3
ffffecd4
fffffc30
000019ad
00007c89
ffffe2bd
ffffc98b
00002f5a
00009621
00003590
ffffa1d9
ffffe2a1
000030e6
0000716d
00002b17
ffffa300
ffffc291
fffffe5a
00002986
fffff0e0
ffff7b0a
fffffcb7
00003269
000000f1
ffff5fe7
ffffd0bd
00001c8f
00002887
ffffd9f0
ffffc6a1
ffffdb99
00001c81
000033a2
000020c8
ffffca77
ffffe3bf
0000499b
ffffeab1
0000086c
00005368
0000051b
fffff715
ffff7666
00001f64
00004bba
00001990
ffffbee5
fffff5b9
00002880
000062f6
ffffef2f
ffffb962
ffffe8d4
00001ddc
000008f9
fffff9c6
fffff777
fffffe87
000017f3
ffffdebb
ffffae30
ffffc46d
000004c6
00002fac
ffffd44b
ffffd8c0
ffffb5f5
00000dc7
000012d2
ffffc90c
ffffd0cd
000032c7
0000311b
fffffe6f
ffff98ab
fffffd7c
00006f66
000032bf
fffff1a9
ffffbbc9
00001a3b
0000256c
00001827
ffffe013
ffffc602
000083e7
00004305
ffffd9a4
ffffb58e
ffffdda8
000020c7
fffff93c
ffffe7e8
ffffcdfd
fffff31f
00004032
fffffabd
ffffe53b
ffffae62
00001fd2
0000591b
0000118c
ffffed54
ffffec88
00002b20
000066db
ffffee4c
ffffefdb
000011ca
0000084b
00003a0d
ffffd34f
fffff781
ffffcb1c
00004284
000039ca
ffffa1c5
ffffded3
00007a96
00000f94
ffff868b
ffffe3a4
fffff6c2
000049e7
ffffc499
ffffeac0
ffff71cf
00002ba5
00004033
0000367b
ffffc2d3
ffffddf3
000055b2
00003ed8
ffffdc46
ffff8c68
000065e0
00001c2c
00003b79
ffffa0e6
fffff10e
fffffc2d
00002b16
00000654
ffffdc97
ffffcc23
0000151f
000062ea
ffffe360
ffffd2cf
ffffc2bb
000072d3
ffffd651
ffffd345
ffffc5e5
00001baa
000018e0
00002733
ffffc6e4
ffffe884
000054b3
00002d7a
ffffe965
ffffc200
fffffba5
ffffd886
ffff7818
00000fff
0000561e
00001d95
ffffae77
fffff816
00004dbf
0000325d
00000529
ffffa870
fffff02f
ffffeb51
0000272a
0000089a
ffff8a1d
00001dca
000060d9
ffffdc1f
ffff48de
ffffd81a
000031c6
000023f2
ffff90f8
ffffdb6c
ffffd667
00002b43
0000280c
0000143e
ffff676d
fffffbe5
0000a101
00000bae
ffffee4a
fffff8bc
000042d2
000064b4
ffffc170
ffffaacf
00002e98
00001058
00002ee2
ffffe490
ffff88c4
ffffd891
fffff505
00001a7f
ffffb623
ffffcc4a
000034e6
000002bc
ffffe79f
ffffbe27
ffffee98
000053cb
fffff057
ffffd79c
ffffe3dc
000017bd
000065bd
00004a49
ffffd149
ffffe72e
00004c92
ffff929c
ffffec01
00003057
00002cfb
fffffcc8
ffffd983
fffff5e9
00003cba
00008658
fffffa8c
ffffff22
00002c18
00003c0c
0000173a
ffffa1c4
ffffb21d
0000273e
00001cd9
ffffb6ca
ffffa26f
ffffd8c3
00005254
00000a99
ffff7d7c
ffffdb41
fffff6e0
00006c6f
ffffeef3
ffffdc48
00000c01
00003eb8
000038db
ffffc738
ffffd4ff
00002ee1
00001ac2
000034b8
ffffb0d6
fffff95c
000060c1
00006077
000023d8
ffffec08
ffffe9f9
fffff7fc
00002155
fffff2d7
ffffbcdd
00002790
00003109
fffffd25
ffffda52
ffffafe1
00000fe1
fffffb25
ffffdc92
ffffb542
ffffd661
00004695
000030ab
fffffe94
ffffbc7e
fffffd58
00004486
ffff7db3
00003ce0
0000713c
fffff242
ffffbf63
ffffd6fb
00004241
000035e1
000042e6
ffffa597
fffffa7d
00004178
00004d84
000012e4
ffff8f8f
fffff5f3
0000285c
00000c6e
ffffec51
00000a5a
00001e2c
00009f0c
ffffed68
ffff7159
ffffdb51
00000e09
00000a1e
ffffc9b2
ffffe272
ffffb108
0000678a
00000e90
ffff5810
ffffc6de
0000127e
0000070a
ffffe9f8
ffffb0bc
fffffe8e
0000139c
00005d7e
0000058d
000005e2
000034a3
00000c61
000015f4
ffff9e5f
ffffde6d
00003cc6
00003065
ffffe572
ffffdfed
fffff459
0000241b
0000249a
ffff9f5f
ffffd94e
ffffd175
000019bb
fffff77d
ffffef19
ffffd617
00005727
0000581c
ffff87fc
ffffaf36
00003818
00002dcf
00003371
ffffc482
ffffe105
00003de5
00005133
00000d5c
ffffb86c
fffffa24
000017ba
000059df
ffffe5db
ffff810d
00001c46
00003ccb
ffffeef5
ffffc1d0
ffffbf32
00002120
00001e4d
ffffb582
ffffdd07
ffffbfd1
00004000
fffffe90
ffffee7f
ffff8c1b
fffff612
00005e02
ffffefe6
ffffe242
fffff69c
0000341f
00004279
ffffde8c
ffff977b
00003639
00001e35
000048ea
ffffda27
ffffeef0
ffffccb1
0000160f
0000072e
ffffb741
ffffe7e3
00001991
ffffe8d4
ffff8f3b
ffffd1fa
0000192e
00002e9d
ffffdc66
ffffe6d5
ffffcf18
00002640
00001b44
00002f1e
000009ab
ffffce72
0000640c
ffffc770
fffff116
0000206b
000004bb
ffffde58
ffffa202
0000332e
00004094
00006878
ffffec3d
ffffcbe3
000027ac
0000938d
00001dfe
ffffad3b
ffffcc8c
00005901
0000109a
ffffe6cd
ffffd309
00000118
00005a34
ffffde63
ffff382c
ffff5936
00000ec0
00004cfa
ffffe298
fffff44c
ffffe4e6
000028ef
00006c95
ffffc7e8
ffffd2e3
00005361
00005465
00004279
ffffcdd4
ffffed12
00002472
000047c8
fffffd44
ffffb288
000003e6
000016b6
0000157b
ffffec18
ffffd8ac
00003f1b
000000ba
000003f7
ffffbb80
ffffe2de
00001216
0000146e
ffffcf9f
ffffa23e
ffffefee
000047ca
000014c9
fffffc31
ffffb2ca
000018fc
00003687
ffffc615
00000c44
00001860
ffffe502
ffff6975
ffffee94
00005c85
00002af2
0000064e
ffff9daf
00000779
0000562f
00005da8
ffffbf86
ffffa898
00001cbe
000036d3
ffffbca4
ffff9831
000077d8
0000226f
000025c4
ffffcd2c
fffff0b3
fffff90f
000014f6
fffffc62
ffffa064
ffff7923
ffffe1f2
00001bf9
fffffbcb
ffffdaca
fffffd5c
00005c41
ffffeb30
ffffe652
ffffbc80
00001501
00001254
00003bf1
ffffdded
fffffc23
00006a8d
000016c5
000013b5
ffff9542
ffffe54a
0000249a
00001456
ffff9853
00001496
000005fb
00000cfc
0000073f
ffffea5e
ffff6d4e
000016e2
00003e8d
ffffcaf2
ffffd487
ffffebf5
00001c21
00002b8e
ffffe432
00001f8c
00002340
ffffdc2e
ffffb284
00000cbf
00003421
ffffe9d2
fffff396
ffffa6a5
00000e7c
00005add
0000359a
ffffb4c7
ffffe3a0
00003f4a
00004ec7
fffff50d
ffffd723
00007e2a
00003556
00004084
ffffda19
fffff399
00000510
000006d2
fffff3a3
ffffcee2
ffffba01
ffffedce
0000467d
ffffb6c5
ffffea63
00005f3f
00001c74
fffff717
ffffbd9a
ffffcc5d
00002579
00002595
000004d6
ffffdb94
000011d4
00003a33
00004cd5
ffffd7ea
ffffce96
00001aaa
00006c2a
fffffba0
ffff9ebd
00004386
00002f6d
00001d1b
ffff7571
ffffc78d
ffffde6a
00001ee9
0000064c
ffffb96e
ffffcc02
fffff3fb
0000737d
fffffc7e
ffffdb04
ffffbc7e
00006c5c
00001499
0000065f
ffffc072
00000de1
00006c04
00003f57
fffff776
ffff6f66
fffffd0f
00000d41
000047a1
ffffcb36
ffffe23c
00006178
00003395
ffffe92c
ffffdd70
ffffb5bc
00003890
00000a1e
ffffe4b1
ffff8c4e
ffffede9
00005f39
00000602
fffffcc5
ffffb95a
00002274
00007eaf
ffffdefd
ffffab92
000023ac
000043fa
000074da
ffffbdae
ffffd625
00003281
00001e3c
000033db
ffffb7a5
ffffe91d
ffffea55
00006dac
000003ee
ffffe3b4
00000234
000038eb
000008d7
ffffb3fd
ffff96c8
00000071
00004c3b
fffff31e
ffffaafd
ffffbe4d
00001f49
00003819
00001483
fffffaa1
ffffef21
00008502
ffff7a57
fffffd65
0000110f
ffffd1a8
ffffc830
ffffd1a9
000042de
00004d65
00007997
ffff8c64
ffffddac
00004f7c
000043e0
00000db0
ffffcb47
ffffe654
00009a86
00000c34
ffffe230
fffff348
00001761
000023e0
ffffffc2
ffffa942
ffff6c5f
000039af
0000077a
ffffb7b1
ffff7b49
ffffe5c8
000018b0
00004bcc
ffffc1be
fffff11d
00000d9f
00000bab
00000d11
ffffe0a2
fffff5d9
00004a30
00005326
00000d35
ffff8301
00000d6d
000028ec
00002623
ffffa1b3
ffffb5a5
000018d0
00005f04
ffff81b9
ffffd92e
ffffec18
0000284b
fffff1e5
ffffb222
ffffb297
fffffb16
00009d72
fffff76c
00001174
ffffd2ca
000013ef
000023b3
ffffb606
00001d7c
fffffe1b
ffffb13d
ffff79d9
fffff33d
000035bb
0000238c
fffff83a
ffffbf27
000010ef
000021f1
0000425c
000013c9
ffffccc6
00004622
00004e1f
fffff0e8
ffffe12b
0000521e
0000176e
00001941
ffffc716
ffffda6e
ffffdf7b
000024b7
0000023a
ffffe52f
ffffe329
00000748
000078e9
fffff4a4
ffff82ef
00000f91
00006abd
fffff6c9
fffff77b
ffff4af4
000076b0
00002bde
000035cf
fffff6ef
ffffe895
0000ac6b
0000650b
fffffab2
ffff697b
fffff7fe
0000445c
ffffedcb
ffffb6f7
fffff30b
00001611
000033d9
ffffe861
ffff77cf
ffffb38b
000062fa
00003af3
ffffd450
ffffa6f3
ffffeea8
000025b0
000055cf
000002b3
00004df4
00000c85
ffff75a4
ffffe26e
00000d4c
00009154
ffffe80e
ffffe81c
ffffddce
00004941
00005c52
0000371c
fffffef2
ffffe9df
000016af
0000135f
ffffd64c
ffffe7c6
000057e6
0000b155
00000066
ffffdee5
0000102c
00000ce2
00007746
fffff0b5
ffffcdd4
ffffa702
000046e5
00002a93
ffffd8ad
ffffc81a
00004f0e
00000a0f
ffffcc6e
ffffbc93
ffffe5f4
00000c20
00001394
fffff058
ffffa04c
00001ef2
000043b7
00004365
ffffe9fb
ffffd936
00003576
00004790
ffffc07f
ffffe6e4
00005eb2
000044bf
00001221
ffffe62a
fffffa93
ffffe908
fffffdae
00000d49
fffff242
ffff9cec
00002b20
000033b5
ffffdb59
ffffe161
ffffd8de
00000cd0
000027dc
00001403
ffffe456
00000dfd
000094ef
00005698
ffffe2e8
ffffa233
00002b6f
00001ab7
000025aa
ffff8dd6
ffffe2e3
00000b59
00000e10
ffffd288
ffffecbf
ffffdba3
000042de
00000e95
ffffbde8
ffffca75
00000ca3
0000277b
00000354
00000b9e
ffffb0d1
00001739
00002c6c
ffffcd50
ffffc01a
000020e6
00001938
00003351
ffffebc4
ffffc193
00003dd9
00003752
00000073
ffff74e2
fffff628
ffffee01
00005e98
ffffdedf
ffff9e2a
00001078
00004c39
ffffdc98
ffffb613
ffffd985
00000c6d
00000f64
ffffc612
ffffde08
ffffd8d5
00000b8a
000059c7
00001b9c
ffffbb9b
fffff69a
0000496d
ffff8e3d
0000047b
0000d9af
ffffdba5
ffff9d3a
ffffbacd
0000257f
00000b0b
0000147d
ffffe62c
00001346
0000f1a2
00001843
00000203
ffffdb74
fffffb9f
000046b5
fffff8ce
ffffc057
00001620
00000aa5
000020eb
ffffe3bf
ffff85b6
ffffe037
0000760e
000007f9
ffffd723
ffff52be
ffffd5e4
000033f1
00001c39
ffffc5d4
fffff099
00003f2e
00001468
00000ae2
ffffc40e
00002381
00000e10
00003202
00001c2e
fffffe5d
00002a61
000011d0
00002fca
ffffeb71
ffff89b6
00004e0b
0000176b
ffffc174
ffffe3d9
ffffe157
000029bd
00000739
ffffb966
ffffddd1
00001f60
00003373
ffffe037
ffffdd5f
ffffe0a6
00003733
00006bfa
ffffc71c
00001cfe
00002a54
fffff203
ffffccbb
fffffaff
00000ab6
000004c9
ffffff1f
ffff8c3f
00001c72
00005ab7
00003afc
fffff5d9
ffffdbac
00004d12
000027c4
ffffd158
fffff7e4
00004d8f
0000551a
00001d93
ffffaf5a
fffff734
ffffd1c8
000039ca
fffff0c6
ffff5718
ffffc1a2
00001284
000057c4
ffffda0f
ffff7943
00003536
00004b17
ffffc312
ffffca92
ffffbba8
00002120
00002cde
0000433c
ffff725c
ffffed25
0000c213
0000c9bb
0000105c
ffffec88
0000000f
00007054
000011d1
ffff8d23
000016fc
0000123f
00002d3c
fffff8ed
ffffd62e
ffffb223
00000bd4
00000d62
ffffce2f
ffffa3e4
fffff46f
0000a36f
00001125
000002a8
00001d2d
ffffe870
ffffbfd2
ffffd294
00004c86
000029ec
ffffd582
ffffe96c
ffffdca5
000023b6
00001fd5
000026d6
ffffd68d
fffff704
000056e6
00000284
ffffd013
fffff307
000040c0
0000160c
fffffb87
ffffdfee
000014c4
00002805
000003eb
ffffd1af
ffffc44b
ffffe7b6
000064a8
0000038b
ffffe5d4
ffffe406
00001a4f
00001526
ffffa2eb
fffff225
ffffebd1
00001f7e
0000078f
ffffec93
ffffc0fa
00002f8d
000037db
0000253d
fffff6f2
ffffd337
00004972
0000824b
ffffa334
ffffdc08
000044f4
00005c7d
0000008f
ffffc494
fffffa95
00000442
00004121
fffff523
ffffe654
ffffb6c7
00001fca
000028e3
ffffd512
ffffb4df
00000415
0000142f
000003a9
ffffe456
ffff9938
fffffe61
000041c0
00002ab7
fffffa67
ffffcd2c
0000157c
00003aab
00002cb3
ffffbfcb
ffffc645
00002e80
0000413e
ffffd724
ffffc55e
00000059
000016e2
fffffd13
ffff2fa4
ffff90fe
000027c7
00008474
ffffea9a
000003d3
ffffa06c
000031e7
00005c0d
ffffda0b
ffffe54b
00005084
00005dc0
00000b53
ffff9833
ffffba9e
00003be5
00007f1b
0000075d
ffffee47
fffffb53
000024a7
00001bf7
ffffea27
ffffa548
00001538
00006ed6
ffffd135
ffffd505
ffffce08
0000346b
00001197
ffffe8a0
ffffb46a
ffffe25f
000061c5
000013ab
00000d3f
ffffe8cc
00000636
000041d4
ffffa78d
000025ba
00001fa0
ffffa39e
ffffdeb7
ffffbb60
00001613
000020b7
00001489
fffffef0
ffffef0d
00002670
000047e2
00002002
ffffe40f
00000430
0000ac04
000016cb
ffffddb6
00002045
00001610
00004bc6
fffff12e
ffffbe84
ffffc28e
00002b43
00000b3e
ffffa753
ffffad6c
ffffe8d1
00006895
00001f4e
ffffb7ed
fffff8b1
00007b2a
000002f7
fffff27f
ffff6343
0000183e
00004d16
00005e26
ffffe51a
fffffc4f
000052eb
00000f91
00001c54
ffffe58f
ffffd300
000056d1
0000322c
ffffe681
fffff0e7
fffffa12
000047a3
fffff0c9
ffffa7dd
ffffb789
fffff63b
0000421b
ffffd564
ffffccf6
ffffc0d0
000026a4
00004b77
ffffe103
00003922
000011f9
ffff672a
ffffb7e2
000001c7
00002245
ffffd814
ffffdde9
fffff054
0000161d
00004a70
00003b3b
ffffd8b4
ffffadd0
00003b34
0000156c
ffffecb4
ffffeaa4
00005e8f
00005ae4
000014d4
ffffb8b6
fffff1e0
fffff6a8
00002b33
fffff31c
ffffdefb
ffffab43
fffff150
00007d63
ffffe162
ffffbd83
fffff4ad
000059a6
ffffd9d8
ffffb0e1
ffffd577
000037a6
00004a14
00007731
fffff658
00000329
00006cbe
0000621d
fffffc48
ffffe1d0
00001823
0000ff4c
ffffe3fa
ffffed5f
0000126b
0000374a
000030b9
ffffd12c
fffff2e2
ffffc647
00003d0c
00000ec4
ffffa74d
ffffa361
ffffe110
00003dce
0000069c
00003eeb
0000be64
ffffcd18
ffffe6aa
ffffbfcb
0000141d
00001dd7
ffffd34a
ffff9d4a
ffffd29a
0000555d
00001cd6
00002638
ffffa975
fffff606
0000835e
fffff46f
ffffabbd
fffffdc0
00003a17
00003ffa
ffffb6ca
ffffed63
00007860
00001d47
0000112a
fffff1ef
ffffc6b3
fffff735
00009c29
00001616
ffffbbf7
ffffdae8
00008290
0000083d
ffff92a0
ffff8f83
00002573
00003115
fffffec8
ffffc3fb
00000ab0
000029ee
0000559b
000016b4
ffffe4fe
ffffd572
00001ac1
00001ffe
ffff9667
fffff002
000049ea
00001840
00001d11
ffff8e18
ffffeb8b
00000961
000044e0
ffffc78b
ffffdd46
ffffd27f
00002a04
00007b3d
ffffb75d
