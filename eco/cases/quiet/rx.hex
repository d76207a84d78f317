0069ffb7
ffd1fffe
ffb2000e
ffa60005
fff8fffb
0050ff62
0078ffb1
0017ffe6
00370050
ffe9fff3
ffe0fffe
00890049
000e000f
0011ffdf
0024ff78
001efff4
00250058
fff5ffe0
003dffd0
0014003d
00abffc4
ffeaffa1
ffd40057
003dffd3
ffea000d
000afff7
001f000b
000f0047
ffea0003
00040025
00320033
0063004a
ffd30016
ff95ffba
0009ffc3
ffcf0089
008e001f
ffe10023
ff61000c
ffed0043
fff20043
ffdbffcd
ffcdffe4
ff9b0018
ff74ffb3
ffef0038
ffd9ff5a
0049ffc6
0047ffa9
00690020
fffc002d
ffdbfff7
0042fff8
0006001b
ff5fffbe
0011003a
0024ffd1
004fff72
ffb8001e
ffdb0024
0066ffb2
002aff8e
ffacffda
ffeb000b
ffb70047
0017004a
0059001b
0049fffe
ffb7004a
ffeafff4
0008fff3
0037fff8
003d0066
00160034
0037002a
00a9001d
fff70009
fff9fff2
fff90008
002e0040
fff5ffbe
fffb0000
00330025
ff940024
001dffcf
ff9bffde
000eff89
00460005
ffff007a
ff740041
000cffae
ffd3ffd7
001e000d
ffabffc6
ffc20042
ffd8ffce
0000ff83
fffe001c
0009fff5
ff59ff8f
0002005a
0031004a
0012001d
00090010
000fffb0
00340020
0015001c
00190033
fffa0016
002d0041
002dffbf
ffde0030
ffcd0030
001a0001
00440000
0076001d
ffe5003d
0051ffe4
006affd2
ffe80060
ffb1ffe3
00540033
fffd000f
000ffff3
ff90000b
ffeb0048
ff9dffd9
ffe90023
ff9dffbb
00050011
ffe60001
ffc2ffcc
003dffc7
005effca
ffdcffb2
00cbffe8
003c0033
001affc6
ffb2004e
0012ffb2
ffa5004c
ffcdfff6
003cffce
ff97ffb7
0009ffe2
002b0088
001eff35
00000008
ffd8ffec
001b0068
0047ffc5
0014fffd
003cfff6
ffe10036
fff7ffce
001fffec
ff4eff6c
ffeaffc3
0040ffef
0020ff81
0085fff1
000aff80
ffc00005
0006ffc4
ffcc0009
fff2ffab
ffebff80
001f001e
fffa0014
ffcffffe
ffdbfffb
00270000
ffd90000
ff9cffd2
fff2ffd3
0029ff8c
ffcaffae
004cff9f
001f0030
002ffffc
000cffcf
0044ff97
003c004f
ffd80031
005e0037
0075ffbb
ffb7fffd
0004ffcd
ffee002d
ff840045
0072fff8
ffc30033
ffea002a
00010039
ffd3fff7
0030ffdb
fffd0025
0022ffe3
001affbe
002f0048
002e001d
ffeeffae
00420029
ffb5ffe2
ffe20015
0065ffe3
ffc0ff9a
fff80025
0017004c
ffbc003b
0001ff96
ffa20018
ffe8002c
ffb7004e
005bffc7
ff9dffe3
0064001c
ffb0fff1
006e0093
00070030
ff9cffec
0076ffa3
002aff89
ffd30032
00210004
0000ffc5
ffffffef
006bffe2
0023fff2
ffbb0039
001bffe8
0037fffb
ffddfffe
fff9ffeb
002300ac
ffe20085
0008fff5
ffdc005e
ffcdffba
001effbc
00490043
ffc5ffbc
006d0009
00270022
ffd1003d
ffbc004f
0007ff8e
fff0ffeb
0004000b
ffa0ffeb
ffb8ff6f
ffd50003
0065ffe5
fff50048
ffb3004f
00080011
0014002e
ff87ffa7
ffdbffdf
0021ffef
ffc6ffbf
ff850003
00200029
00a4ffd4
ffb2ffe0
00220030
fff3ffce
0011ffb1
ffd00054
ffe5ffd7
fffcffc4
0038006a
fffeffb0
000c0005
0003ffde
00340037
ffbeffec
ff7a0001
ffe30000
00630039
000cffdd
fffbffc0
ffa40024
ffccffb8
fff9ffeb
0008ff84
0009ff84
ffe3ffe5
006b0039
ffb9006d
fffb0053
0004ffdf
fff0ffe7
ffbb0043
ffdfffd3
ff950007
0056006a
fff4ffe1
fff10035
ffdf002e
006700e0
fff4008e
ff7c0096
0065ffc0
ffca0011
00300001
0038fffa
fff3004f
0023005c
ffe30046
ffc9ffea
0034ffdc
00360056
ffca0017
ffbe0034
00350038
0015ff5c
ffe80019
004a0007
00280010
ffdb0097
ffd40031
ffc7fffd
ffae001d
0014ffdb
ff59fff7
0024ffc9
00100055
ffcc000f
000e003d
0004ffce
fff1ffd9
ffd4ffe3
ffd30020
ffedfff5
fff4ffe2
0029fff4
005bffb5
0007002b
00200000
000affff
006a0025
0040fff9
0053006d
000d0041
ff84001a
ffceff87
ff820046
ffdd0005
ffcaffe0
0008ffb3
ffd0ffcf
ffd8ffdb
ff9e0021
ffe80032
ffe9000b
00180045
ffeeffb8
ffce000b
ffd6ffcb
ffecffdc
000e0023
000c004c
fff2ffd2
ffe00027
fff60089
ffcf000b
ff7c001d
ff59fff5
00730041
fff70014
ffe80040
00490010
0036005f
ffd0001b
ffc3004a
ffa9ffd4
ffefffc2
003e0026
ffd8fff5
0061ffe0
0030ffef
002a0033
ffeeffd4
ffb7ffd1
001c0014
0011ff9a
ffd70005
0031ffb1
00290018
ffea0023
ffebffd9
ffd90002
0048fffe
0001ffe9
ffc7ffd1
ffd00043
ffc0ff8d
000e004f
00270017
ffdaff9b
004b0019
ff9f0036
000e0044
ffea002c
ffcb0013
ffca000d
00270008
0025ffcf
ff96003d
fffefffa
ff9fff94
ffd9005c
00620014
00680047
fff10008
0076ff99
ff59ffbe
ffe6ff9f
001dffd1
002fffc6
0000006a
ffc1ffc4
ffdefff2
001800a2
ffffffb9
0043ffe4
ff94fffb
00280018
00720041
001cffae
004fff9b
001a0008
ff92001e
ffc100b3
0044007c
ff6a003e
ffbc003a
ffeaffe7
fff4ffaa
0012ffd1
0039ffff
0071003c
ffb9ff93
000efff7
fffd001a
00080024
ffd5ffb0
ff9e002b
00460015
fffbff89
0039fffb
ffed0008
ffcaffbb
00130065
0067ffdd
0011ff84
ffe7ffe2
ffb70035
0007002b
ffcd0001
ffd1ffd6
ffa7002f
00080026
ffee0021
0001ffc8
004b001b
0011ff64
ff5dffe3
ffe5ffcf
005dffb4
002e0032
000ffff8
ffcbffd5
0004ffb8
0016ffa7
ff9cffba
fff7ffca
ff92ff53
000d0022
ffc8ffce
ffcc0024
ffe1ffa3
00040045
0014002a
ffe4ffe4
ffd90004
0053ff84
fff50050
001c004f
0000000e
0030007d
0003ffa0
0059ff66
ffbfffb5
0023fff4
002600bd
ffd4ffdd
0014ff8f
ffdd0031
ffaa0034
0047ffe7
ffcd0073
00170012
0049ffdb
00300079
fffa003d
0071ffe6
ff960004
fff1003b
005c004c
ffebffd5
0008ffdc
ff67007b
00460039
ffe5002e
0007fffe
000dfff3
ffcfffd7
ffd50011
00210023
0074000a
ffef0047
00980017
00330050
0016ffe7
0005ffe0
ffe1ffa6
ffcb0075
ffe4000b
000a0031
0097fff0
0032001a
fff8ffdf
ffae0074
ffd1006a
ffb6ffb9
ffc20036
ffe7ffc9
fff5ffc7
000affac
fff7fff9
001a0077
ffcc002e
ffe60049
ffba0091
001cffc9
00570061
ffcdffc3
003dffe4
fff50021
ffe60023
001bfffc
ffcb0064
001b000c
0036ffef
0007ffdf
0010001a
0059ffd9
004cffd9
00130003
00060041
ffbf0021
ffc8ffa1
ffd6ff9d
ffdcfffc
ffb1fff9
00050011
006f0044
ffed0029
0006004e
fff7ff85
00710033
ffc4ffe8
ffe10028
ff95002f
ff8affef
0007ff85
ff7aff8f
000f004f
0018fff5
fffd004c
ffeefffb
00480053
0010ffbf
00180023
ffd00037
ffd70039
ffd6fff1
ffea0038
ffefffc4
ffc50056
002dffd6
ffd5001e
000c0018
006b0015
006bffed
ffab0031
ffbdffc0
ff830059
ffdeffb5
00320031
009d002a
fffd001f
00860010
ffd7000d
0008fffd
0096ffc1
0036fff9
ffb7ffbb
fff1ffe4
ffc10000
003eff69
004effe2
0036000e
ffdcffed
fff9004f
00610009
fff1ffed
ffdf0020
004dffc2
0024ffe9
004bffdc
008c0009
0073ffe1
ffa6ffe5
00060000
0062ffeb
004a006d
001fffea
0030ffe6
fff60009
0007001a
0044006e
ffe8000f
003b0027
0013fff0
00150009
00030005
fff6ffdb
ffac000a
00520037
001e005e
ffdfffd3
0053ffaf
000afffc
ffe00031
0047ffea
00020002
ffbeffdb
fff0ffd9
0049ff9f
0007ff85
fff50086
0038ffc1
ffc9ff8c
003f0033
ffb40025
ffa10036
fffbff73
0038002e
00c20012
0003ffbd
0015fff1
001b0027
fff8ffbd
0017ffcd
000fffda
0019ffa7
ff9fffc2
00550059
0035ffe3
ff6e0038
ffd0006a
00250033
0011ffec
ff8cffc8
fff3ffbe
000f0025
fff0ff8c
00000048
fff20044
ffdcffb3
002b004c
00040072
ffe6ffcc
ff790007
0016fffa
ffc1ffc8
ffd2ffed
fffe0039
0001ffc5
00210003
0019ffe8
0064003d
ffd4ffef
ffa8ffd4
ffeb0039
ffa10024
00210026
000effcb
00120050
000b000c
0030ffa5
fffeff90
0008ffc5
00380030
0036ffe9
0048001a
0029ffb5
ff93ffed
00550009
ffd50027
fff3005b
ffe9ff48
fff9003a
00830031
ffc7ffbc
ffdeffd0
ff85ffd7
ffd40063
ffbb0064
003e0037
ffe8ffd5
ff98000a
001f0006
fff9ffce
006affa1
ffa8001a
ff5fff75
000cffca
ffe30035
003dffc4
007cffef
0024ffca
ffebffa5
ffef0035
006c004b
ffe50005
ff73002e
005e0006
ffc9ffc3
00020026
001f00a4
ffe9ffca
ffef0073
000f0012
ffaefffa
ff5afff0
ffedff99
003b0052
0034ffe8
0058005e
fffcffef
fffdfffe
000f004a
ffe80041
ffa4ffe9
0053004a
0029002c
0065005f
ffd50058
0007008e
ffb70043
0053ffe3
ffdcffaa
fff1005d
00260026
0074ffbd
ffd4ffc5
000bffec
ffdfffa1
ffe0009b
fffe002a
004600a8
00030032
0018fffd
00010058
00010056
0004fffb
00460016
0011fff4
0017ffcf
ffe4ffef
fff80015
004b000e
0092ff79
00220026
ff6bffea
000b003d
ffffff89
00260013
0051fff8
000e0069
ffe8001b
0052ffed
ffb70006
0001ffe6
ffbcffa3
fffdffec
00070012
0030000d
003f003e
0004ffdc
ffe2ffec
004afffe
00520071
ffba0048
ff83ffe5
ffe3000d
00780014
ffb8ffdc
ffe9ff9b
0061ffd6
ffa10012
0005fffc
001f001f
ffb5ffbc
ffdd0032
003f006d
002dffa9
ffb0ff5c
ffebffb0
0014002c
ffa40038
ffda0019
0002001c
ff85005c
ffd80045
000cffed
ffceffa8
0040003d
002c0011
0018000c
ffe60009
ffc9ffe0
0037ffb9
0002ffdf
00460027
ffccffcd
ff84ffdc
00540078
0036004f
ffc9001b
ffdcff96
0034001e
ffe9005d
ffa60045
0019ffc7
ffe2000d
ffecffe7
0014fffe
0034ffb1
ffd90040
ffc4fff0
fff2ff95
0027002d
009affdc
001a000a
0044ffe6
fff400a3
ffa3ff93
ffcc0012
ffd5ffe4
ffb30036
0033fffc
fff5007b
00280023
ffe2ffc6
00440009
ffba0012
ffd3ff9d
0041ffec
ffe7ffb9
0005000d
ffd8ffd3
fffd0029
0033ffe0
0009001d
ffd8ffab
00010023
fff10018
ffc0ff61
ffe9ffd4
ffddfffe
fff5ff79
ffbeffc9
ffc6ff69
ffb6ffab
ffd80012
ffb4ff84
0035000d
ffe1ff9c
002bfffb
ffd6003e
ffc4006d
001e005f
0022003e
0012002d
003f0025
ff7effff
ff92ffc2
fffafffe
ffc80034
ffa4ffdb
00050070
fff40097
ffa6fff7
0035005f
005cffa2
ffb0ffc6
fffeffd4
001bffb6
fff2ffef
ffb20028
0034ffea
ffefffa1
fff10006
ffb3ffc4
0045ffcd
0025fff3
0001002a
ffcefff9
0003ffc3
00000019
0038000f
fff5ff9b
0035000f
ffce002e
fff8ff6c
ffa8ffa9
00190008
ffbf0048
00260046
001fffe0
ffa2ffe9
006e0016
000cffe4
fff30019
0044ffcd
00020004
ffa2ff51
0013ffbf
00110017
ffde004d
ffdafffd
0001001b
fff8ffb6
00790018
ffdcffe0
ffffffdc
ffd20034
fff4ffc1
fffe0010
0003000c
0042ffc4
ff9b0017
fff3fffe
006bffaa
001f0044
ffccffde
0019003d
000f0068
fff6ffb2
0038ffe7
0028000b
002b0000
00260011
0014ffe8
004d0017
0012ffc4
ffd2004d
0045ffce
ffcdfff8
ff90ffd3
ffb5000d
006affd1
000bffbc
ffb4ffdd
ff6bffc7
fff50004
ffb20022
ffa7fff7
003cfff4
ffdafff3
0010ffe3
002c0030
ffd4ff7e
ffa9ffe9
ff510013
ffeaffc9
fffffff4
ffe80026
ffd40097
ffcdffbf
ffc2ffe0
ffa3ffed
003f0002
00340000
0074ffa7
00370029
fff00030
0019ffda
fffa001c
006ffff1
ffa9002b
fff50009
000bffc4
ff4e0010
00390014
003dfff1
002d0011
ffeb0009
ffb8004b
ffee0072
ffc5ffee
001a0001
00580035
ff6c0037
0031000e
005fffa8
fffeffd4
00220020
ffd50010
000affb5
ffb4001f
0017fff7
fff1ffd4
001a0031
ffe3ffe3
ff8affeb
0047ffd4
0044ffd0
001e0036
ff85fff3
