/^slack\tmin\thold\t/d
