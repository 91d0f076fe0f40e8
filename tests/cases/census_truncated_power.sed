# Power table of a run that stopped part way: every row from line 300001 on is lost
300001,$d
