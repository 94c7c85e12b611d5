# drop the switching_w column from every line
s/^\([^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*\t/\1/
