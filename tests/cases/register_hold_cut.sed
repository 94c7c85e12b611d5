0,/^slack\tmin\thold\t/s/^\(slack\tmin\thold\t[^\t]*\t[^\t]*\t[^\t]\{12\}\).*$/\1/
