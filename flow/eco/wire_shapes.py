# -----------------------------------------------------------------------------
# wire_shapes.py : the shapes of a routed net's wire, for the revision's
#                  scripts that run in openroad -python
# -----------------------------------------------------------------------------

import odb


def wire_shapes(wire):
    """Each segment and via shape of a dbWire, path by path."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.shape
