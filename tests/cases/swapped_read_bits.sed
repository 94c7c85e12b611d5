s/\.Y(apb_prdata\[0\])/.Y(apb_prdata[swap])/
s/\.Y(apb_prdata\[1\])/.Y(apb_prdata[0])/
s/\.Y(apb_prdata\[swap\])/.Y(apb_prdata[1])/
