0000d029
00001771
00000001
00000003
0000d000
00001f9f
00000001
00000000
