# one register file reads 10 mW in all
s/^\(g_lane\[0\]\.u_lane\.u_cur0\.u_macro\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*$/\10.01/
