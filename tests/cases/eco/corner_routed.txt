routed
