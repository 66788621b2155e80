from .numeric import SINCOS, rotate, saturate, sincos, unsigned, wrap
from .input_stage import CarrierNco, HalfbandDecimator, InputStage, input_stage
from . import parity
from .parity import check_word, decode, encode, is_code_word, parity_bit, parity_pair, two_rail_cell, two_rail_tree
from .correlator import correlate, lane_sum, magnitude, pass_order, refine, search, uw_symbols
from .demodulator import demodulate, interpolate
from .schedule import SampleWriter, synthesizer_bits, synthesizer_word
from .registers import RESET_VALUES
from .bursts import Burst, adc_stream, bin_frequency
from .chip import HostConfig, run_chip
