from dataclasses import dataclass
from typing import List, Sequence, Tuple

from cre_fp import bf16_to_fp32, fp32_add, fp32_is_inf, fp32_is_nan, fp32_to_bf16_rne

VALUES = 8
PORTS_PER_LEAF = 4


@dataclass(frozen=True)
class Contribution:
    port: int                # global port number, 0 to 15
    values: Sequence[int]    # eight BF16 bit patterns, value 0 first
    count: int               # contribution count, 5 bits


@dataclass(frozen=True)
class Partial:
    leaf: int
    sums: Tuple[int, ...]    # eight FP32 bit patterns
    count: int
    ports: int               # global port mask


@dataclass(frozen=True)
class Result:
    data: Tuple[int, ...]    # eight BF16 bit patterns
    count: int
    mask: int
    order: int


def leaf_partial(leaf, contributions: Sequence[Contribution]) -> Partial:
    """Sum a leaf's accepted contributions in its arbitration order."""
    if not contributions:
        raise ValueError("a partial needs at least one contribution")
    sums = None
    count = 0
    ports = 0
    for item in contributions:
        if item.port // PORTS_PER_LEAF != leaf:
            raise ValueError(f"port {item.port} is not served by leaf {leaf}")
        if ports >> item.port & 1:
            raise ValueError(f"port {item.port} contributes twice")
        if len(item.values) != VALUES:
            raise ValueError("a contribution carries eight values")
        widened = [bf16_to_fp32(value) for value in item.values]

        # The first contribution of a round is taken as it is
        if sums is None:
            sums = widened
        else:
            sums = [fp32_add(total, value) for total, value in zip(sums, widened)]
        count += item.count
        ports |= 1 << item.port
    return Partial(leaf, tuple(sums), count, ports)


def merge_partials(partials: Sequence[Partial]) -> Result:
    """Merge the leaves' partials in the spine's merge order and round to BF16."""
    if not partials or len(partials) > 4:
        raise ValueError("a round merges one to four partials")
    if len({partial.leaf for partial in partials}) != len(partials):
        raise ValueError("a leaf is merged twice")
    sums = None
    count = 0
    mask = 0
    order = 0
    for position, partial in enumerate(partials):
        if sums is None:
            sums = list(partial.sums)
        else:
            sums = [fp32_add(total, value) for total, value in zip(sums, partial.sums)]
        count += partial.count
        mask |= partial.ports
        order |= partial.leaf << (2 * position)
    data = tuple(fp32_to_bf16_rne(total) for total in sums)
    return Result(data, count, mask, order)


def round_result(leaves: Sequence[Tuple[int, Sequence[Contribution]]]) -> Result:
    """Result flit of a round, given (leaf, contributions) in the spine's merge order."""
    return merge_partials([leaf_partial(leaf, contributions) for leaf, contributions in leaves])


def result_is_special(result: Result) -> bool:
    """True when the result raises the spine's NaN-or-infinity event."""
    return any(fp32_is_nan(value << 16) or fp32_is_inf(value << 16) for value in result.data)


def pack_data(values: Sequence[int]) -> int:
    """Eight 16-bit values as one 128-bit field, value 0 in the low bits."""
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_data(word: int) -> List[int]:
    return [(word >> (16 * index)) & 0xFFFF for index in range(VALUES)]
