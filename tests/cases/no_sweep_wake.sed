# Branch wake logic without the sweep_start term: neither the load of sweep_start nor the pulse itself
# opens the bank groups or the south branch
s/group_wake\[group\] || starting || sweep_load || sweep_start;/group_wake[group] || starting;/
/^  assign south_wake = /,/;$/{
  /^ *|| sweep_load$/d
  /^ *|| sweep_start$/d
}
