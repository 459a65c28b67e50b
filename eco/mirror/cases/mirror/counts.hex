00000040
00001793
00002000
