# Memory BIST on the final netlists
