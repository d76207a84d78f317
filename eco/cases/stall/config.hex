0000d000
00000000
00000000
00000028
0000d000
0000028b
00000001
00000001
