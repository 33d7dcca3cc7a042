$!N
s/(\([^()]*\)),\(\n *\.Y(ahb_hresp));\)/(xcheck_open),\2/
P
D
