from .checker import Checker
from .server import Impairment, Responder
from .spy import SpyRing, frame_record
from .tile import Eye, Tile

__all__ = ["Checker", "Eye", "Impairment", "Responder", "SpyRing", "Tile", "frame_record"]
