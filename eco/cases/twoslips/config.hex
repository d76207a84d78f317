0000d000
00000000
00000000
00000000
0000d000
000002c9
00000001
00000001
