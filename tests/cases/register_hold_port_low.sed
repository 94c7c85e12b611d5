0,/^slack\tmin\toutput hold\t/s/^\(slack\tmin\toutput hold\t[^\t]*\t\)[^\t]*/\10.003/
