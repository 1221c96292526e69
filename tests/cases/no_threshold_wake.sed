# South branch without the threshold event's load term: only the raised event opens it
/^  assign south_wake = /,/;$/{
  /^ *|| threshold_load$/d
}
