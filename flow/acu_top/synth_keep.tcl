# Reset synchronizers as modules of their own

# The host ports' ready synchronizers have the same inputs as the main one, and
# synthesis would merge all five into one register pair at the west end. Kept
# as hierarchy, each stays beside its host port.
setattr -mod -set keep_hierarchy 1 acu_reset_sync*
