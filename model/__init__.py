# Reference model of the CFR block
from .cfr_model import CfrModel
