touched
unrouted
