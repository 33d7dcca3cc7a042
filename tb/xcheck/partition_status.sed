$!N
s/(\([^()]*\)),\(\n *\.Y(sts_failed));\)/(xcheck_open),\2/
P
D
