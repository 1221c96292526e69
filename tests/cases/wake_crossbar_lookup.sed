# Crossbar branch without the wake term of a lookup held in an ingress input FIFO or send buffer
/^ *|| |lookup_held$/d
