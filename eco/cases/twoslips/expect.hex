02000000
00000000
