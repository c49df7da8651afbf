# Move the level 6 register file of heap 0 onto its level 5 neighbour
s/\(g_heap\\\[0\\\]\.u_heap\.g_ram\\\[6\\\]\.u_ram\.u_macro fakeregfile_64x64 + FIXED ( [0-9]*\) [0-9]* /\1 40000 /
