Layout pictures
===============

The pictures here are written by ``make image LEVEL=orchid_top`` and ``make image LEVEL=orchid_shard`` (flow/image.tcl and flow/image.py) from the placed databases of commit 381a589.
