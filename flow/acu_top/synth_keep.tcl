# Reset synchronizers as modules of their own

# The host ports' ready synchronizers have the same inputs as the main one, and
# synthesis would merge all five into one register pair at the west end. Kept
# as hierarchy, each stays beside its host port.
setattr -mod -set keep_hierarchy 1 acu_reset_sync*

# Every slice link has a response-ready register that is 1 out of reset, and
# synthesis merged the eight into one, whose net then ran the whole row.
setattr -mod -set keep_hierarchy 1 acu_slice_link*
