/^slack\tmin\thold\t[^\t]*\t[^\t]*\tg_lane\[2\]\.u_lane\.u_diff_path\.coh_shift_local\[1\]\$_DFF_P_\/D\t/s/^\(slack\tmin\thold\t[^\t]*\t\)[^\t]*/\10.004/
