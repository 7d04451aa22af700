"""Specification model of the hopkinton-lttpr datapath.

The model follows the behaviour given in the interface specification. It works on bit
streams, blocks and frames, and it is not cycle-accurate.
"""
