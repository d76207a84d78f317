0000d000
00000000
00000001
00000000
0000d000
00001570
00000001
00000000
