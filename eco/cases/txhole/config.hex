0000d000
00000000
00000000
00000000
0000d000
0000040c
00000001
00000000
